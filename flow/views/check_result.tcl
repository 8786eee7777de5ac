set ::failures 0
proc result {passed item message} {
    puts "[expr {$passed ? "pass" : "FAIL"}] $item: $message"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        exit 1
    }
}
