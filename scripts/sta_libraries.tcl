# The kit's Liberty views at one corner, LVT, RVT and SLVT, and the two SRAM views, for the project's OpenSTA scripts
# (scripts/distribution_slack.tcl, scripts/retime_paths.tcl).
proc read_kit_libraries {corner} {
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram7_256x256} { read_liberty $nldm/$macro.lib }
}
