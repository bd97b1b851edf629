# Results of the project's own checks that are listed as misses, with their
# reasons, in scripts/listed_misses.txt (one KEY and reason a line). A
# listed result that fails is printed as a note and fails nothing, and a
# listed result that passes fails, so the list cannot outlive its miss.
proc listed_reason {key} {
  set file scripts/listed_misses.txt
  if {![file isfile $file]} {
    error "$file not found"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> listed reason]} {
      error "unparsed line in $file: $line"
    }
    if {$listed eq $key} {
      return $reason
    }
  }
  return ""
}

proc listed_result {ok key text} {
  set reason [listed_reason $key]
  if {$reason eq ""} {
    result $ok $text
  } elseif {$ok} {
    result 0 "$text, yet $key is listed as a miss in scripts/listed_misses.txt"
  } else {
    puts "note: listed miss $key: $text ($reason)"
  }
}
