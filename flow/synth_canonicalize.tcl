# ============================================================================
# synth_canonicalize.tcl : register arrays mapped to flops word by word
# ============================================================================

# Unpacked arrays of registers are read as memories. They are mapped here,
# before synthesis merges their write ports into wide words, because the merged
# words rename the flops (s1_fr_data_left[1][2] would hold element 8, bit 2)
# and the RTL comparison then pairs the wrong registers.
memory_collect
memory_map
