# alassio_smi, constraints for placement and repair

source constraints/func.sdc

# Repair must see the scan path between neighbouring flops, so scan_en is
# released here.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in test, so its own paths are held to the shift
# mode's budget (10 ns period, 4,000 ps input delay) rather than the core
# period, which a tree to 29,000 loads cannot meet (-1,733 ps at placement).
# constraints/scan_shift.sdc times the same paths without an exception.
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
