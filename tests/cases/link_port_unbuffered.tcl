# The strip buffer of link_sop[1] taken out and its slice pin joined to the port's net, which the top's port
# check must fail
set block [ord::get_db_block]
set buffer [$block findInst port_buffer_link_sop_1]
set outer [[$buffer findITerm A] getNet]
set slice_pin [[$block findInst u_slice1] findITerm link_sop]
odb::dbInst_destroy $buffer
$slice_pin disconnect
$slice_pin connect $outer
