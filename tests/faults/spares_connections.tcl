# Deliberate test bugs: a spare inverter is used as a metal-only ECO would
# use it, and connection lists that differ from the database are written
# beside the one that matches, so the spare check must pass the matching
# list and fail each of the others.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Find the first spare inverter and a functional NAND2 with input A on a net
foreach inst [$block getInsts] {
  if {[string match spare_*_inv_* [$inst getName]]} break
}
if {![string match spare_*_inv_* [$inst getName]]} {
  puts "fault: no spare inverter found"
  exit 1
}
foreach load [$block getInsts] {
  if {[string match spare_* [$load getName]]} continue
  if {[[$load getMaster] getName] ne "sg13g2_nand2_1"} continue
  set load_pin [$load findITerm A]
  if {[$load_pin getNet] ne "NULL"} break
}
foreach flop [$block getInsts] {
  if {[string match spare_*_sdfrbpq_1_* [$flop getName]]} break
}
if {![string match spare_*_sdfrbpq_1_* [$flop getName]]} {
  puts "fault: no spare register found"
  exit 1
}
set spare_pin [$inst findITerm A]
set tie_net [$spare_pin getNet]
set old_net [$load_pin getNet]

# Take the inverter off its tie onto the NAND2's input net, and move that input to its output
# The flow marks spares and their tie nets dont_touch, which is cleared first.
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$old_net setDoNotTouch 0
$spare_pin disconnect
$spare_pin connect $old_net
set new_net [odb::dbNet_create $block eco_fault_inverted]
[$inst findITerm Y] connect $new_net
$load_pin disconnect
$load_pin connect $new_net
set spare [$inst getName]
set load_name [$load getName]
set old [$old_net getName]
set tie [$tie_net getName]
puts "fault: $spare/A moved from $tie to $old, $spare/Y drives $load_name/A on eco_fault_inverted"

write_db $::env(FAULT_ODB)

# Write each list
proc write_list {name lines} {
  file mkdir $::env(FAULT_LISTS)
  set file [open [file join $::env(FAULT_LISTS) $name.txt] w]
  puts $file [join $lines "\n"]
  close $file
  puts "fault: list $name written"
}

set use_input "use   $spare  A  $old  -- inverts the input of $load_name"
set use_output "use   $spare  Y  eco_fault_inverted  -- drives the moved input"
set move "move  $load_name  A  eco_fault_inverted  -- was on $old"
write_list matching [list "# Test ECO on a spare inverter" "" $use_input $use_output $move]
write_list use_net [list "use   $spare  A  $tie  -- listed as if still tied" $use_output $move]
write_list move_net [list $use_input $use_output "move  $load_name  A  $old  -- listed as if not moved"]
write_list no_instance [list $use_input $use_output $move "use   spare_999_inv_1_9  A  $old  -- no such spare"]
write_list no_pin [list $use_input "use   $spare  Z  eco_fault_inverted  -- no such pin" $move]
write_list unlisted [list $use_output $move]
write_list register [list $use_input $use_output $move \
  "use   [$flop getName]  D  [[[$flop findITerm D] getNet] getName]  -- a spare register named in use"]
write_list unparsed [list $use_input $use_output "move  $load_name  A  eco_fault_inverted"]
