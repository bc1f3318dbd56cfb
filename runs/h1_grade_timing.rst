h1: release 1.6 timed at 10.0 ns
================================

Before the 100 MHz grade was planned, we timed release 1.6's routed base (commit 09818e5, rebuilt byte for byte, run record h2) at the grade's period and port shares with no other change: ``make timing-classes TIMING_SDC=constraints/ivtc_100_func.sdc TIMING_MARGIN=100`` at commit 1b86b3e. The run reads the flow's final database and its extracted wires, setup at ss_100C_1v60 and hold at ff_n40C_1v95, and sorts every endpoint into the classes of the specification's timing plan (``scripts/timing_classes.py``). Sign-off's own parasitics of run f10, read in the same way, gave the same worst setup endpoint at +0.060 ns.

No endpoint fails. Setup at ss by class:

=====================  ===========  =========  ==================================================================
Class                  Endpoints    Worst      Worst path
=====================  ===========  =========  ==================================================================
u_acc registers        1,978        +0.059     ``u_acc.r1_comb_b[0]`` to ``u_acc.band_sum_b[29]``
u_rpath registers      435          +0.085     ``u_rpath.mix_first[10]`` to ``u_rpath.pixel_data[18]``
u_dec registers        4,429        +0.185     ``u_dec.band_sum[0][0]`` to ``u_dec.level_sum[31]``
u_det registers        656          +0.250     ``u_det.p1_n[0]`` to ``u_det.p2_delta[7]``
East inputs            47           +0.997     ``enc_out_ready`` to ``u_rpath.enc_out_data[11]``
East outputs           23           +1.033     ``u_rpath.enc_out_valid`` to ``enc_out_valid``
Memory pins            354          +1.037     ``u_acc.r1_kind[0]`` to D1's ``addr0[9]``
West inputs            209          +1.450     ``cmd_out_ready`` to ``u_rctl.command_entry[2][9]``
Clock gate enables     480          +1.700     ``u_acc.r1_kind[0]`` to D1's read gate
u_rctl registers       265          +1.972     ``u_rctl.mask_entry[60]`` to ``mask_entry[118]``
West outputs           19           +2.643     ``u_rpath.rec_in_ready`` to ``rec_in_ready``
Reset recovery         3,325        +2.861     ``u_core_reset.second`` to a decoder bank's metric
Test pins              18           +3.323     spare flop to ``scan_out[7]``
u_ring registers       365          +5.337     ``u_ring.config_ack``
Crossings              162          +8.106     ``u_ring.status_held[27]`` under the 10.0 ns bound
Ring ports             66           +27.867    ``ring_in_data[29]``
=====================  ===========  =========  ==================================================================

The four register classes within 0.5 ns hold 73 endpoints (46, 5, 17 and 5). Their paths are logic depth as synthesis mapped it for 12.12 ns. The worst is a 32-bit band sum whose carry ripples through seven ``fa_2`` cells of 0.72 to 0.80 ns each (path with sign-off's parasitics):

.. code-block:: text

   u_acc.r1_comb_b[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)     0.712    3.523
   rebuffer1423/X (sky130_fd_sc_hd__buf_8)                       0.301    3.824
   _15648_/X (sky130_fd_sc_hd__and2_4)                           0.304    4.128
   _15650_/COUT (sky130_fd_sc_hd__fa_2)                          0.723    4.851
   ...  five more full adders                                              9.484
   ... 14 gates of the upper bits                                         11.466
   slack (MET)                                                             0.060

The ports keep about 1 ns: the east budget took 1.0 of the 2.12 ns that the period lost, and the west budget 0.8 ns. The enables, the memory pins and the reset tree lost the full 2.12 ns and keep 1.0 to 2.9 ns. Hold does not depend on the period and reads +0.182 ns at ff, on a scan output as in release 1.6; every class keeps at least +0.18 ns.

The respin at 10.0 ns
---------------------

The same run on the respin's final layout (run h6, ``FINAL_RESULTS`` set to the respin's results, setup only) fails 55 endpoints in the decoder, worst -0.320 ns from ``u_dec.search_metric[3][2]`` through the lockout's tie gate to ``u_dec.best_index[0][2]``, the path that keeps +2.001 ns at 12.12 ns. The late changes as cut therefore do not carry to 10.0 ns, and the grade is released without them (design review, row R9.3).
