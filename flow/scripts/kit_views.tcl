# Kit LEFs and the standard-cell Liberty of one corner (SS, FF or TT), as the platform reads them

proc read_kit_lefs {kit} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# The kit's ICG arcs carry a when condition on which OpenSTA stops the clock once SE is held at 1,
# which leaves every gated register untimed in shift mode. Sign-off reads the sequential libraries
# without it, so a copy without it is read here too, and deleted once read.
proc read_kit_libs {kit corner work} {
  file mkdir $work
  set icg_when {when : "(ENA) + (!ENA * SE)";}
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      # Where the kit ships two releases of one library, the platform reads the older.
      set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
      if {![llength $found]} {
        error "the kit has no $family $vt library at $corner"
      }
      set lib [lindex $found 0]
      if {$family eq "SEQ"} {
        set copy $work/[file tail $lib].[pid]
        set in [open $lib]
        set out [open $copy w]
        set dropped 0
        while {[gets $in line] >= 0} {
          if {[string trim $line] eq $icg_when} {
            incr dropped
            continue
          }
          puts $out $line
        }
        close $in
        close $out
        if {!$dropped} {
          error "no ICG condition found in [file tail $lib]"
        }
        read_liberty $copy
        file delete $copy
        continue
      }
      read_liberty $lib
    }
  }
}
