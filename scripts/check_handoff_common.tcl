# Hand-off load check, shared steps

proc check_fail {message} {
    puts "check-handoff: FAIL  $message"
    exit 1
}

# Fail on any warning or error in a step's messages
# The caller sets check_stem, which names the message logs, and check_where,
# which follows the step's name in each line.
proc read_quietly {step script} {
    global log_dir check_stem check_where
    set log $log_dir/${check_stem}_$step.messages
    log_begin $log
    set failed [catch {uplevel 1 $script} message]
    log_end
    if {$failed} {
        check_fail "$step$check_where: $message"
    }
    set source [open $log]
    set problems [lsearch -all -inline -regexp [split [read $source] "\n"] {(?i)warning|error}]
    close $source
    if {[llength $problems] > 0} {
        check_fail "$step$check_where gave [llength $problems] messages:\n[join [lrange $problems 0 9] \n]"
    }
    puts "check-handoff: $step$check_where clean"
}
