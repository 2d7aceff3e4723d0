# Spare flops held once the clock trees stand

set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {spare_*_flop*} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr held
    }
}
puts "spares: $held spare flops and their tie nets kept from resizing, buffering and removal"
