r19: the wire stage after the flow's finish
===========================================

The RTL changes of release 1.8 (commit e335b5c) move the placement a little, and the base's first route failed sign-off's electrical check on one pin, while the 100 MHz grade's passed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 255 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew9430/A 1.109 ns (at most 1)

The pin's net, net1066, runs from an inverter of the timing repair west of S (1,509.7, 688.2 um) to a repair buffer in S's pin channel (1,633.9, 457.0 um), 355 um between its pins. It was routed 2,080 um: south down the D1|R4 gap to the die's edge, east under R4 to the die's east edge, north to the channel and back west along it. The detour is already in the global route's guide. The global route ends with the channel's west end at 129 % of what detailed routing can fill, and a net that joins the channel after its mouth has filled finds no capacity there. The flow's extraction read the net at about 0.88 ns and the kit's worst-case rules at 0.945 ns.

Trials
------

Each trial ran from the stage that it changed and was judged by sign-off's electrical check (``signoff run ... --only electrical``) on its routed layout.

=====  ==================================================================  ==========================================
Trial  Change                                                              Result at ss
=====  ==================================================================  ==========================================
a      release 1.7's slew stage on the base: repair at a 10 % margin by    its new buffer's net took the same detour,
       the worst-case extraction, every other cell locked, the touched     1.786 ns; on the grade it turned 0
       nets rerouted                                                       violations by its reading into 3
b      one more slew repair at the last global route, then an incremental  13 violations at the global route; S's
       route                                                               read data 1.275 ns after routing
c      no pin-access reserve on met1 and met3 over the row-free middle of  1 pin over, S's read data 1.044 ns
       S's pin channel
d      less reserve over the whole pin channel (met1 0.15, met3 0.05)      7 pins over, up to 1.115 ns
e      d, and less over the D1|R4 gap                                      6 pins over, up to 1.065 ns
f      two rows beside each memory in the pin channel, not three           the power grid lost a connection (PSM-0069)
g      the slow nets routed again alone at double width and spacing        base passed; the grade's net4251 went from
                                                                           0.869 to 0.952 ns by the stage's reading
                                                                           and 1.033 ns at sign-off
h      the slow nets routed again alone at the default width               base, respin and grade pass
=====  ==================================================================  ==========================================

In trials c to e each change to the channel's capacity sent other nets into the channel round R4: every pin over the limit was on a net of 258 to 646 um between its pins routed 1,397 to 1,750 um. In trial g the wider route kept net4251's detour (741 um between its pins, 1,780 um routed) and its load slowed the driver.

The stage
---------

After the flow's finish, every revision runs ``flow/wire_eco.tcl`` (``make wire-eco``, the flow variant 'wires'): it extracts the routed wires with the kit's worst-case rules, reads the slew at every load of every signal net with the slow corner's views, and routes again alone, by the incremental global route and the detailed router, each net whose slew at a load is over 0.7 ns. Clock nets and the test pins' trees are left alone, and no cell changes. The threshold stands 30 % under the SDC's 1.0 ns limit, since that extraction read net1066 15 % under sign-off. Each stage writes its nets, before and after, to wire_eco.txt in its reports. The respin is cut on the base's stage result.

The stage's own reading on the layouts of trial h:

======================  =========================  ==========================
Revision                Net                        Before and after (ns)
======================  =========================  ==========================
Base                    u_rctl.mask_entry[130]     0.859, 0.542
                        u_rctl.mask_entry[6]       0.842, 0.474
                        net1974                    0.706, 0.483
                        net1429                    0.791, 0.827
                        four more                  0.70 to 0.72, within 0.01
Grade                   net4251                    0.869, 0.509
                        net9442                    0.803, 0.155
                        net9584                    0.801, 0.223
======================  =========================  ==========================

Trial h is the spare share of 4.0 % (run record e12), so its base differs from the first route above; on that first base the stage at double width took net1066 to 472 um and 0.270 ns. The release's stage reports are in run record f12.

The grade's slew stage of release 1.7 (``flow/slew_eco.tcl``) is no longer run: on release 1.8's grade its worst-case reading of the flow's finish is 0.901 ns, and the stage itself made three violations by that reading (trial a). It stays in the tree and runs at commit 7a7006e.

Not checked
-----------

* The threshold rests on one net's reading against sign-off's; a net whose worst-case reading is under 0.7 ns and whose sign-off reading is over 1.0 ns would pass the stage and fail sign-off.
* A net routed again can come out slower (net1429 above); the stage reports it and does not undo it. Sign-off's electrical check is what holds the result.
* At the placement's global route the channel report reads the pin channel's west mouth at R4 at 123.4 % of its tracks in the base and 111.2 % in the grade (``make place-congestion``, 0.2 adjustment on every layer); the trials above did not change the placement.
