# Listed departures

# Print a departure that signoff/pending lists under the key given as a miss, which does not fail the check
proc listed_miss {key name detail} {
  set channel [open signoff/pending]
  set rows [split [read $channel] "\n"]
  close $channel
  foreach row $rows {
    if {[lindex $row 0] eq $key} {
      puts "$::stage: MISS $name ($detail; listed in signoff/pending as $key)"
      return 1
    }
  }
  return 0
}
