# Reading of a placed or routed layout for the project's layout scripts

# read_layout SCRIPT ?NAMES?: stop unless DEF, PDK_ROOT, FLOW_HOME and the NAMES are set in the
# environment, then read the platform's LEFs, the memories' at both line widths, and the DEF.
proc read_layout {script {names {}}} {
    foreach name [concat DEF PDK_ROOT FLOW_HOME $names] {
        if {![info exists ::env($name)]} {
            puts "$script: FAIL $name is not set"
            exit 1
        }
    }
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    foreach depth {512 1024} {
        read_lef $memories/RM_IHPSG13_1P_${depth}x64_c2_bm_bist.lef
        read_lef $memories/RM_IHPSG13_1P_${depth}x16_c2_bm_bist.lef
    }
    read_def $::env(DEF)
}
