# Start of the ECO level: the frozen final database with the frozen flow's dont-touch marks
# taken off. The frozen rounds mark the buffers beside the SRAM read outputs and inputs so that
# their own repair leaves them in place; carried into the ECO, the marks stopped its repair
# (RSZ-3006) where the revised wire capacitance asks for a buffer ahead of an SRAM input buffer.
foreach name {ECO_START_INPUT ECO_START_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_db $::env(ECO_START_INPUT)
set block [ord::get_db_block]
set cleared [dict create]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    regsub {\d+$} [$inst getName] {} kind
    dict incr cleared $kind
}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    $net setDoNotTouch 0
    dict incr cleared "net [$net getName]"
}
if {[dict size $cleared] == 0} { error "no dont-touch mark in $::env(ECO_START_INPUT)" }
dict for {kind count} $cleared { puts "dont-touch cleared: $kind $count" }
write_db $::env(ECO_START_OUTPUT)
