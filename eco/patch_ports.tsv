input	kind	source	pin
ring_out_data_5_d	old_d	u_ring_node.ring_out_data[5]$_DFFE_PP_	D
ring_out_data_5_next	output	u_ring_node.ring_out_data[5]$_DFFE_PP_	D
