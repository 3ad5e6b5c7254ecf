# ECO 1: the wire string of every signal net of a block, in a session of its own
# Inputs (environment): ECO1_DIGEST_DB, the block; ECO1_DIGEST_FILE, written.
read_db $::env(ECO1_DIGEST_DB)
set block [ord::get_db_block]
source $::env(TBU_HOME)/eco/keepout.tcl
puts "eco1: wires of [write_signatures $::env(ECO1_DIGEST_FILE)] signal nets of $::env(ECO1_DIGEST_DB) written"
