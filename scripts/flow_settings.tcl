# ============================================================================
# flow_settings.tcl : ORFS settings as written by make vars
# ============================================================================

# Settings from the vars.tcl of ORFS as a dict. Lines that are not plain Tcl
# (ORFS quotes a few platform values twice) are skipped.
proc flow_settings { path } {
  set settings [dict create]
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^set env\((\w+)\) "([^"]*)"$} $line -> name value] } {
      dict set settings $name [subst -nocommands $value]
    }
  }
  close $file
  return $settings
}

# One setting, or an error when the flow does not define it.
proc flow_setting { settings name } {
  if { ![dict exists $settings $name] } {
    error "flow setting $name is missing"
  }
  return [dict get $settings $name]
}

# Liberty files of one corner (slow, typ, fast) as the flow reads them. With
# LIBERTY_DIR set, the standard-cell file is taken from that folder instead,
# such as build/kit_0p1p3 for the platform's revision 0.1.3, and must be there.
proc corner_libraries { settings corner } {
  set libraries [list]
  foreach library [flow_setting $settings [string toupper $corner]_LIB_FILES] {
    set name [file tail $library]
    if { [info exists ::env(LIBERTY_DIR)] && $::env(LIBERTY_DIR) ne "" && [string match sg13g2_stdcell_* $name] } {
      set library [file join $::env(LIBERTY_DIR) $name]
      if { ![file exists $library] } {
        error "LIBERTY_DIR holds no $name"
      }
    }
    lappend libraries $library
  }
  return $libraries
}

# Revision of a Liberty file, from its header.
proc liberty_revision { path } {
  set file [open $path]
  set head [read $file 4000]
  close $file
  if { ![regexp {\$Revision:\s*([0-9.]+)\s*\$} $head -> revision] } {
    error "$path names no revision"
  }
  return $revision
}
