# Bad input for the clock tree report: the clock tree database with bank 5's write clock pin cut off its net

read_db $::env(INPUT)
set pin [[ord::get_db_block] findITerm {u_line_buffer.gen_bank\[5\].u_bank.u_macro/clk0}]
if {$pin eq "NULL"} { error "no clk0 on bank 5" }
$pin disconnect
write_db $::env(OUTPUT)
