# Core clock trunk through the gap round the keep-out
#
# The core clock enters at the south edge. Its registers north of the macro row hang on a trunk of
# two buffers in the gap's rows, one at each end of the keep-out, from placement on; the tree
# builder traces through the trunk and balances the trees on both sides of it.

source [file join [file dirname [info script]] gap_rows.tcl]

set clock [$block findNet core_clk]
set south_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clock_trunk_south]
set north_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clock_trunk_north]
place_in_gap $south_buffer south
place_in_gap $north_buffer north
set trunk [odb::dbNet_create $block core_clk_trunk]
set north_net [odb::dbNet_create $block core_clk_north]
foreach net [list $trunk $north_net] {
    $net setSigType CLOCK
}

set moved 0
foreach iterm [$clock getITerms] {
    if {[side_of_iterm $iterm] eq "north"} {
        $iterm disconnect
        $iterm connect $north_net
        incr moved
    }
}
[$south_buffer findITerm A] connect $clock
[$south_buffer findITerm Y] connect $trunk
[$north_buffer findITerm A] connect $trunk
[$north_buffer findITerm Y] connect $north_net
set_dont_touch [get_cells {clock_trunk_south clock_trunk_north}]
set_dont_touch [get_nets core_clk_trunk]
puts "Clock trunk: $moved clock pins north of the macro row on core_clk_north"
