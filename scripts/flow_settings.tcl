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
