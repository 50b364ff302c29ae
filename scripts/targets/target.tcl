# limits from scripts/targets/targets.toml, which holds plain tables of
# numbers only
proc target_limit {section key} {
  set current ""
  foreach line [split [read [open scripts/targets/targets.toml]] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[(\S+)\]$} $line -> current]} {
      continue
    }
    if {$current eq $section && [regexp {^(\S+)\s*=\s*([-0-9.eE+]+)$} $line -> found value] && $found eq $key} {
      return $value
    }
  }
  error "scripts/targets/targets.toml has no $section $key"
}

proc target_report {name value limit passed} {
  puts [format "TARGET %s %.2f %.2f %s" $name $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
  exit [expr {$passed ? 0 : 1}]
}

proc target_cannot_run {name reason} {
  puts "cannot run: $reason"
  puts "TARGET $name none none FAIL"
  exit 1
}
