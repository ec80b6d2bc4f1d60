# Bad input for the port skew of the clock check: one fabric-in port
# register is clocked straight from the first clock line, far ahead of the
# other port registers. The clock check must fail on the written database.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set register [$block findInst {u_fabric_in.gen_place[0].data[280]$_DFF_P_}]
set line [[[$block findInst clock_line_3_0] findITerm Y] getNet]
set clock [$register findITerm CLK]
$clock disconnect
$clock connect $line
write_db $::env(CASE_OUT)
