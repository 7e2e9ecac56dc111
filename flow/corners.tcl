# ============================================================================
# corners.tcl : slow and fast timing views after placement
# ============================================================================

set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/corner_libraries.tcl

# The placed database holds the RVT and LVT cells only. SLVT masters are
# added so that timing repair can reach them.
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# The macros have a typical view only, which serves both corners.
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast

# Same bars as synthesis and placement. SLVT stays barred until setup repair
# lifts it, so that the clock tree and hold buffers never use it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}
set_dont_use {*_ASAP7_75t_SL}
