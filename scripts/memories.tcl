# Memories of the line width

# Take the 512-deep memories unless the build names others in WGC_MEMORIES
set memory_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
if {[info exists ::env(WGC_MEMORIES)] && $::env(WGC_MEMORIES) ne ""} {
    set memory_names $::env(WGC_MEMORIES)
}
