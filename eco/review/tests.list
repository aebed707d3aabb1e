# NAME                    DESIGN   BENCH                                        TOP                          ARGUMENTS
clipped_read_meets_event  tile     eco/review/clipped_read_meets_event_tb.sv    clipped_read_meets_event_tb
clipped_fabric_reset      top      eco/review/clipped_fabric_reset_tb.sv        clipped_fabric_reset_tb
clipped_scan_length       netlist  eco/review/clipped_scan_length_tb.sv         clipped_scan_length_tb
clipped_unreset           tile     eco/review/clipped_unreset_tb.sv             clipped_unreset_tb
