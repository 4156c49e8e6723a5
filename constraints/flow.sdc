# alassio_smi, constraints for placement and repair

source constraints/func.sdc

# Repair must see the scan path between neighbouring flops, so scan_en is
# released here. Its own fanout only matters in shift, where the period is
# ten times longer, so its setup is not repaired at the core period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
