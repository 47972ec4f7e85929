# Extraction of a routed layout as the sign-off makes it, for the flow's last hold repair

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(RC_EXTRA_LEFS) { read_lef $lef }
read_def $::env(RC_DEF)

source flow/via_resistance.tcl
vias_for_extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RC_SPEF)
