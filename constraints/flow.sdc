# alassio_smi, constraints for placement and repair

source constraints/func.sdc

# Repair must see the scan path between neighbouring flops, so scan_en is
# released here. Its own paths are then timed at the core period from its
# functional input delay, which is tighter than the shift mode's budget,
# so the tree that placement and repair build for it also meets shift.
unset_case_analysis [get_ports scan_en]
