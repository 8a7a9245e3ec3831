# ============================================================================
# setup.tcl : libraries, tracks and wire values for every stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_256x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# SS at 0.63 V and 100 C for setup, FF for hold, LVT and SLVT as synthesis maps them.
# A stage that repairs hold loads both corners (CORNERS), and a view takes one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach lib_corner $corners {
  set corner_tag [dict get {slow SS fast FF typical TT} $lib_corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }

  # The memories have one typical view, read at every corner.
  foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_256x256 fakeram7_64x28} {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  foreach lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
    read_liberty {*}$corner_option [string map [list @CORNER@ $lib_corner] $lib]
  }
}

# Half-drive cells and the flops without a scan twin stay out of every repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*}

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# A stage calls hook NAME where the router's own commands may join it.
proc hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/$name.tcl]
  }
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Repairs put their buffers in no group, and a fence's region takes no cell
# from outside its group. Each chain of single-load buffers or inverters
# that a repair puts in front of a fenced cell, from another fenced cell or
# a port, joins that fence, so the detailed placer keeps it inside.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    set members {}
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
          continue
        }
        set chain {}
        set ends 0
        while {1} {
          if {[llength [$net getBTerms]]} {
            set ends 1
            break
          }
          set driver ""
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
          if {$driver eq ""} {
            break
          }
          if {[dict exists $members [$driver getName]]} {
            set ends 1
            break
          }
          set master [[$driver getMaster] getName]
          if {![regexp {^(BUF|INV|HB)} $master] || [$driver getGroup] ne "NULL"
              || [$driver getPlacementStatus] in {FIRM LOCKED FIXED}
              || [llength [$net getITerms]] != 2} {
            break
          }
          lappend chain $driver
          set net ""
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              set net [$input getNet]
            }
          }
          if {$net eq ""} {
            break
          }
        }
        if {$ends} {
          foreach cell $chain {
            $group addInst $cell
            dict set members [$cell getName] 1
            incr joined
          }
        }
      }
    }
  }
  puts "fences: $joined repair cells joined"
}
