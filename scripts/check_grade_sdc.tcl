# The grade's functional constraints may differ from the block's only in the
# clk period and in the bounds that equal one clk period.
lassign $argv block_sdc grade_sdc block_period grade_period

proc read_lines {path} {
    if {![file readable $path]} {
        puts "FAIL  $path cannot be read"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split $text \n]
}

set block_lines [read_lines $block_sdc]
set grade_lines [read_lines $grade_sdc]
set failed 0
set changed 0

if {[llength $block_lines] != [llength $grade_lines]} {
    puts "FAIL  [llength $block_lines] lines in $block_sdc, [llength $grade_lines] in $grade_sdc"
    exit 1
}

set period_lines [list \
    "^create_clock -name clk -period $block_period " \
    "^set_max_delay $block_period "]

set number 0
foreach block_line $block_lines grade_line $grade_lines {
    incr number
    if {$block_line eq $grade_line} {
        continue
    }
    set allowed 0
    foreach pattern $period_lines {
        if {[regexp $pattern $block_line]} {
            set expected [regsub "(-period |^set_max_delay )$block_period " $block_line "\\1$grade_period "]
            set allowed [expr {$expected eq $grade_line}]
        }
    }
    if {$allowed} {
        incr changed
        puts "PASS  line $number  $grade_line"
    } else {
        incr failed
        puts "FAIL  line $number differs beyond the period"
        puts "      block: $block_line"
        puts "      grade: $grade_line"
    }
}

if {$changed == 0} {
    puts "FAIL  no period line changed from $block_period to $grade_period"
    incr failed
}
puts "grade constraints: $changed period lines, $failed failed"
exit [expr {$failed > 0}]
