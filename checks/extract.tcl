set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
