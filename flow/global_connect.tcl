# -----------------------------------------------------------------------------
# global_connect.tcl  Supply pins of cells added by placement
# -----------------------------------------------------------------------------

# Timing-driven placement adds buffers after the grid was connected
global_connect
