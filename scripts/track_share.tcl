# Grid track share of a finished layout, counted as the power grid stage does
#
#   SHARE_DEF=rp_tile_final.def REPORTS_DIR=out_dir \
#   openroad -exit -no_init -threads 2 scripts/track_share.tcl

if {![info exists ::env(SHARE_DEF)] || ![file readable $::env(SHARE_DEF)]} {
  error "track_share: SHARE_DEF is not set or not readable"
}
if {![info exists ::env(REPORTS_DIR)]} {
  error "track_share: REPORTS_DIR is not set"
}
file mkdir $::env(REPORTS_DIR)

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(LANDING_PLAN)]} {
  set ::env(LANDING_PLAN) $root/flow/landing.tcl
}

# Seven-layer platform and layout
set platform $root/build/platform/asap7_m7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(SHARE_DEF)

source $root/flow/pdn_share.tcl
