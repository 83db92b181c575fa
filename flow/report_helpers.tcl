# Settings and failures of the report scripts

# An environment setting, or the default where it is unset or empty
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A report that cannot run fails under its own name, set in ::report_name
proc fail {message} {
  puts "FAIL $::report_name: $message"
  exit 1
}
