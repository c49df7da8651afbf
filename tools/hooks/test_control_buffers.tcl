# Test control buffers with the router's own option

# Buffer the nets behind scan_en and test_mode for slew, although the functional mode holds
# them by case analysis, which would else leave them with all their loads. Keep 40%
# of the slew limit in hand for the routed wires, which run the length of the band.
repair_design -case_ports -slew_margin 40
