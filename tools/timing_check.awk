# Worst slack and total negative slack of every mode and corner in the flow's
# final timing report: each figure must be read and none may be negative.
/^mode [a-z]+ corner [a-z]+$/ {
  label = $2 " " $4
  modes++
  next
}
/^  (worst slack|tns) (max|min) / {
  count++
  if ($NF !~ /^-?[0-9]+(\.[0-9]+)?$/) {
    print "FAIL unread figure in " label ": " $0
    bad = 1
  } else if ($NF + 0 < 0) {
    print "FAIL " label ":" $0
    bad = 1
  }
  next
}
{
  print "FAIL unread line: " $0
  bad = 1
}
END {
  if (modes != expected_sessions || count != 4 * expected_sessions) {
    print "FAIL " modes " sessions and " count " figures, against " expected_sessions " and " 4 * expected_sessions
    exit 1
  }
  if (bad) {
    exit 1
  }
  print "PASS flow timing: " count " figures in " modes " sessions, none negative"
}
