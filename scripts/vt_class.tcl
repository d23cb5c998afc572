# CELLS BY VT
# SL, L or R for a standard cell that counts towards the Vt shares, macro, tap, decap or fill for what is left out,
# and unknown where neither can be told. The SLVT share check and the routed repair stage both count by it.
proc vt_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} { return macro }
    if {$type eq "CORE_WELLTAP"} { return tap }
    if {$type eq "CORE_SPACER"} { return [expr {[string match DECAP* $name] ? "decap" : "fill"}] }
    if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { return unknown }
    return $vt
}
