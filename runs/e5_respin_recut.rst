e5: the respin re-cut on the base of release 1.3
================================================

The respin's two stages find their hook nets by function, so they were run on the base of run k1 by their scripts. Each change below was judged by ``signoff run signoff/ivtc_respin.toml --only electrical,slack,clocks,frozen`` on the re-cut layout, and the last by the whole sign-off of the release (run f7 and its respin row).

Changes for the new database
----------------------------

* The clock script names every net of its tree after the clock, as the tree builder names its nets, because the lockout stage takes a reset net from registers whose clock net ends in ``core_clk``. With the script's first names (``clock_leaf_12_net``) the stage stopped: ``[ERROR FLW-0944] No reset net of core_clk reaches RESET_B pins alone.`` No stage script changed for this.
* The equivalence job of both stages gave no answer with the copies of the clock gates ("registers without partner (clock gates)", "name the reset"). It now pairs registers with copies of their gates and starts from a reset of both clocks (tools' notes); both stages are proved.
* The decoder's spare inverters between the lockout's readers are fewer free than on release 1.2's base, since the clock tree is new and every place moved, so both stages' fan-outs changed.

=======  ======================================================================  =====================================================
Cut      Change                                                                  Result at ss
=======  ======================================================================  =====================================================
e5a      the stages as in release 1.2                                            field-set flop's Q 122 fF (at most 115.4); splice
                                                                                 select inverter driving four groups, 1.06 ns edge
e5b      lockout: the readers' cluster nearest the field-set flop takes its      field-set bit through an inverter 190 um off its
         bit, the others through pairs of INV                                    path, 1.43 ns edge
e5c      splice: a chain of INV pairs from the NAND2 to each group of muxes      the NAND2 drove near groups directly, 128 fF and a
                                                                                 2.0 ns edge
e5d      splice: two chains, one to each half of the groups' INVs                splice met; lockout's first inverter 290 um from the
                                                                                 flop, 1.08 ns edge
e5e      lockout: field-set flop at the middle of its readers, clusters within   the flop drove both clusters, 1.37 ns edge
         150 um fed directly
e5f      lockout: the second cluster through a spare MUX2 halfway                nearest free MUX2 190 um away, 1.40 ns edge
e5       lockout: the second cluster through one pair of INV, beside the flop    electrical, slack, clocks and frozen met; setup
         and at the cluster                                                      +0.612 ns, hold at ff +0.114 ns
=======  ======================================================================  =====================================================

The stage scripts as they stand: the splice carries its select in two chains, one to each half of the mux groups' inverters, and the lockout gives the field-set flop the spare place nearest the middle of its readers (before the shadow) and feeds the nearest cluster directly and a second one through one pair of inverters. The splice takes 13 spare cells and reroutes 28 nets; the lockout takes 40 spares and reroutes 86 nets, against 58 spares and 168 nets in release 1.2. No cell is added, removed, moved or resized (sign-off frozen), and the spare flops stand on leaves of both clocks and in the chains, as before.

The respin's setup at ss, +0.612 ns, is 0.76 ns under the base's +1.375 ns. Its worst path is the best-state search, which the lockout's bars cut into (review case R5.17): ``u_dec.search_metric[2][0]`` to ``u_dec.best_index[0][2]``.
