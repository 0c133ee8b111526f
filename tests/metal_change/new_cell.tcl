# Bad change: a new inverter beside the flop, where a spare must serve
set master [[ord::get_db] findMaster sg13g2_inv_1]
odb::dbInst_create [ord::get_db_block] $master pass_lane0_inverter
