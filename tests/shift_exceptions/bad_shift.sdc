set_case_analysis 1 [get_ports scan_en]

# one scan input among the capture flops' D pins
set shift_unused_d [get_pins {*_seen_sync.meta*/D *_pointer_sync.meta*/D *u_arm_sync.meta*/D *u_flush_sync.meta*/D *u_flush_ack_sync.meta*/D *u_aligned_sync.meta*/D *u_overflow_sync.meta*/D *u_request_sync.meta*/D *u_acknowledge_sync.meta*/D u_release.word*/D u_registers.access_*/D u_ring.response_data*/D u_ring.response_data[0]*/SI}]
