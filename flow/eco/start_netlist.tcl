set ::env(VIEWS_ONLY) 1
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_def $::env(START_DEF)

# every cell that the layout holds, fill and decap cells too, so that the
# netlist compares with the final layout cell for cell
write_verilog $::env(START_NETLIST)
puts "start netlist: [llength [[ord::get_db_block] getInsts]] cells of $::env(START_DEF)"
