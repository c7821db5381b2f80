# A top inverter hung on the port net of link_data[0], which the top's port check must fail
set block [ord::get_db_block]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] extra_link_load]
[$inverter findITerm A] connect [[$block findBTerm "link_data\[0\]"] getNet]
