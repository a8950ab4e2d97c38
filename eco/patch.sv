// Output range error on release 1.1: the new register's cone and the read path of STATUS bit 5.
module ldc_eco_patch (
  input  logic u_ring_node_shadow_1_qn,
  input  logic u_ring_node_shadow_2_qn,
  input  logic u_ring_node_shadow_3_qn,
  input  logic u_ring_node_shadow_4_qn,
  input  logic u_ring_node_shadow_5_qn,
  input  logic u_ring_node_shadow_6_qn,
  input  logic u_ring_node_shadow_7_qn,
  input  logic u_ring_node_shadow_8_qn,
  input  logic u_ring_node_shadow_10_qn,
  input  logic u_ring_node_shadow_11_qn,
  input  logic u_ring_node_shadow_12_qn,
  input  logic u_ring_node_shadow_13_qn,
  input  logic u_ring_node_shadow_14_qn,
  input  logic u_ring_node_shadow_15_qn,
  input  logic u_ring_node_shadow_16_qn,
  input  logic u_ring_node_shadow_17_qn,
  input  logic u_ring_node_shadow_105_qn,
  input  logic u_ring_node_shadow_106_qn,
  input  logic u_ring_node_shadow_107_qn,
  input  logic u_ring_node_shadow_108_qn,
  input  logic u_ring_node_shadow_109_qn,
  input  logic u_ring_node_shadow_110_qn,
  input  logic u_ring_node_shadow_111_qn,
  input  logic u_ring_node_shadow_112_qn,
  input  logic u_ring_node_sticky_5_qn,
  input  logic u_ring_node_frame_address_0_qn,
  input  logic u_ring_node_frame_address_1_qn,
  input  logic u_ring_node_frame_address_2_qn,
  input  logic u_ring_node_frame_address_3_qn,
  input  logic u_ring_node_frame_address_4_qn,
  input  logic u_ring_node_frame_address_5_qn,
  input  logic u_ring_node_frame_address_6_qn,
  input  logic u_ring_node_frame_address_7_qn,
  input  logic u_ring_node_frame_status_0_qn,
  input  logic u_ring_node_frame_status_1_qn,
  input  logic u_ring_node_frame_status_2_qn,
  input  logic u_ring_node_frame_status_3_qn,
  input  logic u_ring_reset_sync_stage2_qn,
  input  logic u_ring_node_ring_live_qn,
  input  logic u_ring_node_frame_write_qn,
  input  logic u_ring_node_frame_pending_qn,
  input  logic ring_in_data_0,
  input  logic ring_in_data_5,
  input  logic ring_in_sof,
  input  logic ring_in_valid,
  input  logic ring_out_data_5_d,       // D of ring_out_data[5] in release 1.1
  output logic next_sticky_5,
  output logic ring_out_data_5_next
);

  // NEW REGISTER
  eco_cone u_cone (.*);

  // READ PATH
  // Release 1.1 reads 0 at STATUS bit 5, so the new value only adds the sticky bit on a STATUS read.
  logic [7:0] frame_address;
  logic [3:0] frame_status;
  logic       read_done;
  logic       status_read;

  assign frame_address = ~{u_ring_node_frame_address_7_qn, u_ring_node_frame_address_6_qn,
    u_ring_node_frame_address_5_qn, u_ring_node_frame_address_4_qn, u_ring_node_frame_address_3_qn,
    u_ring_node_frame_address_2_qn, u_ring_node_frame_address_1_qn, u_ring_node_frame_address_0_qn};
  assign frame_status = ~{u_ring_node_frame_status_3_qn, u_ring_node_frame_status_2_qn,
    u_ring_node_frame_status_1_qn, u_ring_node_frame_status_0_qn};
  assign read_done = ring_in_valid & ~u_ring_node_ring_live_qn & ~u_ring_reset_sync_stage2_qn & ~ring_in_sof
    & ~u_ring_node_frame_pending_qn & (frame_status == 4'd1) & u_ring_node_frame_write_qn;
  assign status_read = read_done & (frame_address == 8'h01);
  assign ring_out_data_5_next = ring_out_data_5_d | (status_read & ~u_ring_node_sticky_5_qn);

endmodule
