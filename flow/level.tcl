# ============================================================================
# level.tcl : the level setting, read from the environment
# ============================================================================
# The Makefile exports the setting of levels/LEVEL.mk. CBS_PREFIX is empty at
# the three-lane level but must still be set.

proc level {name} {
  set key CBS_[string toupper $name]
  if {![info exists ::env($key)]} {
    error "level setting $key is not set: run through make, which exports levels/LEVEL.mk"
  }
  set value $::env($key)
  if {$value eq "" && $key ne "CBS_PREFIX"} {
    error "level setting $key is empty"
  }
  return $value
}

# The prefix as a regular expression, for name patterns
proc level_prefix_re {} {
  return [string map {. {\.}} [level prefix]]
}
