lassign $argv out_dir ways sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# LVT comes first, so it gives the flip-flops and clock buffers; SLVT is there for late paths only.
set cell_libs {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
set macro_libs {}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops and the other clock gates come in only by the layout's scan swap.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL}
read_liberty -dont_use $barred {*}$cell_libs {*}$macro_libs
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_thread_count 8

# RULES
# Registers stay one to one with the RTL and hold its polarity, so that sign-off and the
# equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L

# DESIGN
read_rtl -top ct_slice -parameter WAYS=$ways {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize
report_results
report_cell_usage
report_checks -path_count 10 -format end
write_netlist $out_dir/ct_slice.v
write_hints $out_dir/hints
