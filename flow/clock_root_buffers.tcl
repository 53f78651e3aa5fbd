# Copy of a routed database with a chain of buffers on the core_clk root net

set buffers 12

foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
}
read_db $::env(INSERTION_DB)

# Each buffer goes right behind the pad, ahead of the one before it.
set root [[[[ord::get_db_block] findInst u_pad_core_clk] findITerm p2c] getNet]
for {set index 0} {$index < $buffers} {incr index} {
    insert_buffer -net [$root getName] -buffer_cell sg13g2_buf_2 -buffer_name root_extra -net_name root_extra
}
puts "[$root getName]: $buffers buffers behind the core_clk pad"
write_db $::env(BUFFERED_DB)
