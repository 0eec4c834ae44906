# Tuskegee-CIIP low-power grade, layout constraints

# Take the functional constraints
source constraints/ciip_lp_func.sdc

# Free the scan enable. Sign-off holds it in each mode by case analysis, but the layout
# must also repair hold on the shift paths, which a held enable hides behind the clock gates.
unset_case_analysis [get_ports scan_en]

# Leave the scan enable's own paths out of the layout's timing. Sign-off holds it constant
# in both modes, and on the tester it changes only with the clocks at shift speed.
set_false_path -from [get_ports scan_en]
