# The memory clock pins leave clk for a net of their own, so that the tree builder balances the registers alone.
# After the tree, cts.tcl drives that net by an early branch from the clock port.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set memory_net [odb::dbNet_create $block clk_memory]

set moved 0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        $iterm disconnect
        $iterm connect $memory_net
        incr moved
    }
}
if {$moved == 0} {
    error "cts: no memory clock pin on [$clock_net getName]"
}
puts "clock: $moved memory clock pins moved to clk_memory"

source [file join [file dirname [info script]] gate_clones.tcl]
