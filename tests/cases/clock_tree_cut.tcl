read_db $::env(RESULTS_DIR)/4_clock.odb

# One leaf buffer of clk_core loses its input, which cuts its registers off
# the tree.
set leaf [[ord::get_db_block] findInst clock_leaf_0]
if {$leaf eq "NULL"} {
  error "no leaf buffer clock_leaf_0"
}
[$leaf findITerm A] disconnect
write_db $::env(RESULTS_DIR)/4_clock_cut.odb
