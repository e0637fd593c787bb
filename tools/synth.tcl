# rxe synthesis with gatesyn
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUTPUT_FOLDER [PARAMETERS]

lassign $argv top file_list sdc out parameters

set threads 8
set kit $::env(FLOW_HOME)/platforms/asap7
set nldm $kit/lib/NLDM

set_thread_count $threads

# SS libraries, LVT first for the units, then RVT and SLVT, macros last
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x256.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram7_256x256.lef
source $kit/setRC.tcl

# DFFHQx4 has no scan twin, and scan cells, clock gates and latches are placed by hand or by the scan step.
# The fractional-drive cells are barred as in the platform, to ease congestion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel
set options [list -top $top]
foreach assignment $parameters { lappend options -parameter $assignment }
read_rtl {*}$options {*}$sources

# registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT may make up at most 28% of the cells, so its leakage is priced above the default
set_layout_estimate -figures {leak_price 0.1}

# units of the top stay visible in instance names for the cell count
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
write_netlist -flat -paths $out/$top.v
write_register_record $out/synth_registers.tsv
