# TEST PINS
test_net_repair_report "placement's repair" $::test_net_before
test_net_slew_report "placement's repair" placement
