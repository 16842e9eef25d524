# Bad input for the spare cell check after a metal-only change: the two data inputs of the gate
# that joins flag bit 4 into alarm are swapped, so both are on nets other than the mapping's.
set block [ord::get_db_block]
set gate [$block findInst spare_regs_oai21x1_0]
set first [[$gate findITerm A1] getNet]
set second [[$gate findITerm B] getNet]
[$gate findITerm A1] connect $second
[$gate findITerm B] connect $first
puts "swapped A1 and B of [$gate getName]"
