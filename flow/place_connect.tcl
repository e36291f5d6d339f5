# ============================================================================
# place_connect.tcl : supply pins of repair buffers before detailed placement
# ============================================================================

# Buffers that global placement's repair inserts have no supply connection
# until a later global_connect, so the placed database is connected here.
global_connect
