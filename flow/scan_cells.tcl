proc tcx_dbu { } {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc tcx_find_master { name } {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if { $master != "NULL" } {
      return $master
    }
  }
  return "NULL"
}

# scan twin of a plain flop, NULL when the flop stays out of the chains
proc tcx_scan_twin { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix] } {
    return "NULL"
  }

  # A mux in front of a synchronizer's first stage would eat into its
  # settling time, so synchronizer flops keep their own cell.
  if { [tcx_is_synchronizer $inst] } {
    return "NULL"
  }
  return [tcx_find_master SDFHx${drive}_$suffix]
}

# synchronizers, as instances named u_sync or holding a first_stage register
proc tcx_is_synchronizer { inst } {
  if { ![info exists ::tcx_sync_prefixes] } {
    set ::tcx_sync_prefixes {}
    foreach other [[ord::get_db_block] getInsts] {
      if { [regexp {^(.*)[./]first_stage(\\?\[|\$|$)} [$other getName] -> prefix] } {
        dict set ::tcx_sync_prefixes $prefix 1
      }
    }
  }
  set name [$inst getName]
  if { [string match {*u_sync*} $name] } {
    return 1
  }
  foreach prefix [dict keys $::tcx_sync_prefixes] {
    if { [string first $prefix. $name] == 0 || [string first $prefix/ $name] == 0 } {
      return 1
    }
  }
  return 0
}

proc tcx_is_scan_flop { inst } {
  return [regexp {^SDFHx[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]
}

proc tcx_clock_input { inst } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] == "INPUT" } {
      set name [$mterm getName]
      if { $name == "CLK" || $name == "A" } {
        return $iterm
      }
    }
  }
  return "NULL"
}

# clock port that drives a flop, through buffers, inverters and clock gates
proc tcx_clock_root { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set iterm [tcx_clock_input [$driver getInst]]
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}
