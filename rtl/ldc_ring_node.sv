// Configuration ring node: frame forwarding and execution, register map, shadow set and staged mesh word.
module ldc_ring_node
  import ldc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,

  // RING
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,

  // TO THE CONFIGURATION TRANSFER
  output config_t     shadow,
  output logic        arm,
  output logic        hold,
  output logic [7:0]  mesh_address,
  output logic [95:0] mesh_data,
  output logic        mesh_commit,

  // FROM THE CONFIGURATION TRANSFER
  input  logic        arm_clear,
  input  logic [3:0]  status_set,
  input  logic        core_busy,
  input  logic        mesh_open_core,
  input  logic        mesh_pending
);

  localparam logic [7:0] ADDRESS_CONTROL      = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h01;
  localparam logic [7:0] ADDRESS_GEOMETRY     = 8'h02;
  localparam logic [7:0] ADDRESS_POSITION     = 8'h03;
  localparam logic [7:0] ADDRESS_MESH_CONFIG  = 8'h04;
  localparam logic [7:0] ADDRESS_GAIN_RG      = 8'h05;
  localparam logic [7:0] ADDRESS_GAIN_B       = 8'h06;
  localparam logic [7:0] ADDRESS_SHARPEN      = 8'h07;
  localparam logic [7:0] ADDRESS_MESH_ADDRESS = 8'h08;
  localparam logic [7:0] ADDRESS_MESH_DATA0   = 8'h09;
  localparam logic [7:0] ADDRESS_MESH_DATA1   = 8'h0A;
  localparam logic [7:0] ADDRESS_MESH_DATA2   = 8'h0B;
  localparam logic [7:0] ADDRESS_OUTPUT       = 8'h0C;

  localparam logic [3:0] FRAME_DONE    = 4'd1;
  localparam logic [3:0] FRAME_REFUSED = 4'd2;
  localparam logic [3:0] FRAME_BUSY    = 4'd3;

  function automatic logic is_shadow(logic [7:0] address);
    return ((address >= ADDRESS_GEOMETRY) && (address <= ADDRESS_SHARPEN)) || (address == ADDRESS_OUTPUT);
  endfunction

  // INPUT WORD
  logic       ring_live;          // low in the first cycle after a ring reset
  logic       word_taken;
  logic       header;
  logic       data_word;
  logic [7:0] hop;
  logic       own_header;
  logic       header_write;
  logic [7:0] header_address;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_live <= 1'b0;
    end else begin
      ring_live <= 1'b1;
    end
  end

  assign word_taken = ring_in_valid & ring_live & ~ring_rst;
  assign header = word_taken & ring_in_sof;
  assign data_word = word_taken & ~ring_in_sof;
  assign hop = ring_in_data[31:24];
  assign own_header = header & (hop == 8'd0);
  assign header_write = ring_in_data[23];
  assign header_address = ring_in_data[7:0];

  // HEADER STATUS
  // A commit is judged when its header passes, because the status leaves before the data word arrives.
  // The node's own commit on its way to the transfer counts as pending for one cycle.
  // Shadow writes are refused while ARM is set, so a stripe start never takes half of a new set.
  logic       address_mapped;
  logic       header_commit;
  logic       header_shadow;
  logic [3:0] header_status;

  assign address_mapped = header_address <= ADDRESS_OUTPUT;
  assign header_commit = header_write & (header_address == ADDRESS_MESH_DATA2);
  assign header_shadow = header_write & is_shadow(header_address);

  always_comb begin
    if (!address_mapped) begin
      header_status = FRAME_REFUSED;
    end else if (header_shadow && arm) begin
      header_status = FRAME_REFUSED;
    end else if (header_commit && !(hold && mesh_open_core)) begin
      header_status = FRAME_REFUSED;
    end else if (header_commit && (mesh_pending || mesh_commit)) begin
      header_status = FRAME_BUSY;
    end else begin
      header_status = FRAME_DONE;
    end
  end

  // FRAME STATE
  logic       frame_pending;      // own header passed, data word not yet
  logic       frame_write;
  logic [7:0] frame_address;
  logic [3:0] frame_status;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_pending <= 1'b0;
    end else if (header) begin
      frame_pending <= own_header;
    end else if (data_word) begin
      frame_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_header) begin
      frame_write <= header_write;
      frame_address <= header_address;
      frame_status <= header_status;
    end
  end

  // EXECUTION
  logic execute;
  logic execute_done;
  logic write_done;
  logic read_done;
  logic commit_now;
  logic commit_failed;
  logic shadow_failed;

  assign execute = data_word & frame_pending;
  assign execute_done = execute & (frame_status == FRAME_DONE);
  assign write_done = execute_done & frame_write;
  assign read_done = execute_done & ~frame_write;
  assign commit_now = write_done & (frame_address == ADDRESS_MESH_DATA2);
  assign commit_failed = execute & frame_write & (frame_address == ADDRESS_MESH_DATA2) & (frame_status != FRAME_DONE);
  assign shadow_failed = execute & frame_write & is_shadow(frame_address) & (frame_status != FRAME_DONE);

  // CONTROL
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      arm <= 1'b0;
      hold <= 1'b0;
    end else if (write_done && frame_address == ADDRESS_CONTROL) begin
      arm <= ring_in_data[0];
      hold <= ring_in_data[1];
    end else if (arm_clear) begin
      arm <= 1'b0;
    end
  end

  // OUTPUT RANGE CHECK
  // Judged in column pairs on the shadow set that the arming write finds.
  logic       arm_write;
  logic [8:0] range_end_pairs;
  logic       range_error;

  assign arm_write = write_done & (frame_address == ADDRESS_CONTROL) & ring_in_data[0];
  assign range_end_pairs = {1'b0, shadow.out_start[8:1]} + {1'b0, shadow.out_width[8:1]};
  assign range_error = arm_write & (range_end_pairs > {1'b0, shadow.width[8:1]});

  // STATUS
  // An event in the cycle of a write of 1 to its bit wins.
  logic [5:0] sticky;
  logic [5:0] sticky_set;
  logic [5:0] sticky_clear;

  assign sticky_set = {range_error, shadow_failed, status_set | {1'b0, commit_failed, 2'b00}};
  assign sticky_clear = (write_done && frame_address == ADDRESS_STATUS) ? ring_in_data[5:0] : 6'b000000;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // SHADOW SET
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shadow.width <= 9'd256;
      shadow.height <= 12'd64;
      shadow.x0 <= '0;
      shadow.y0 <= '0;
      shadow.mesh_cell <= 2'd3;
      shadow.bayer <= 2'd0;
      shadow.gain_r <= 12'h100;
      shadow.gain_g <= 12'h100;
      shadow.gain_b <= 12'h100;
      shadow.sharpen_gain <= '0;
      shadow.out_start <= '0;
      shadow.out_width <= 9'd256;
    end else if (write_done) begin
      case (frame_address)
        ADDRESS_GEOMETRY: begin
          shadow.width <= ring_in_data[8:0];
          shadow.height <= ring_in_data[27:16];
        end
        ADDRESS_POSITION: begin
          shadow.x0 <= ring_in_data[12:0];
          shadow.y0 <= ring_in_data[28:16];
        end
        ADDRESS_MESH_CONFIG: begin
          shadow.mesh_cell <= ring_in_data[1:0];
          shadow.bayer <= ring_in_data[5:4];
        end
        ADDRESS_GAIN_RG: begin
          shadow.gain_r <= ring_in_data[11:0];
          shadow.gain_g <= ring_in_data[27:16];
        end
        ADDRESS_GAIN_B: begin
          shadow.gain_b <= ring_in_data[11:0];
        end
        ADDRESS_SHARPEN: begin
          shadow.sharpen_gain <= ring_in_data[7:0];
        end
        ADDRESS_OUTPUT: begin
          shadow.out_start <= ring_in_data[8:0];
          shadow.out_width <= ring_in_data[24:16];
        end
        default: begin
        end
      endcase
    end
  end

  // STAGED MESH WORD
  // The commit pulse leaves one cycle after the data word, and the address steps at the end of that cycle, so
  // the transfer takes the word with the address it was committed to.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mesh_data <= '0;
    end else if (write_done) begin
      case (frame_address)
        ADDRESS_MESH_DATA0: mesh_data[31:0] <= ring_in_data;
        ADDRESS_MESH_DATA1: mesh_data[63:32] <= ring_in_data;
        ADDRESS_MESH_DATA2: mesh_data[95:64] <= ring_in_data;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mesh_address <= '0;
    end else if (write_done && frame_address == ADDRESS_MESH_ADDRESS) begin
      mesh_address <= ring_in_data[7:0];
    end else if (mesh_commit) begin
      mesh_address <= mesh_address + 8'd1;
    end
  end

  // A commit whose data word arrived is kept through a ring reset that starts in the next cycle.
  always_ff @(posedge ring_clk) begin
    mesh_commit <= commit_now;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (frame_address)
      ADDRESS_CONTROL: read_value[1:0] = {hold, arm};
      ADDRESS_STATUS: begin
        read_value[5:0] = sticky;
        read_value[8] = core_busy;
        read_value[9] = hold & mesh_open_core;
      end
      ADDRESS_GEOMETRY: begin
        read_value[8:0] = shadow.width;
        read_value[27:16] = shadow.height;
      end
      ADDRESS_POSITION: begin
        read_value[12:0] = shadow.x0;
        read_value[28:16] = shadow.y0;
      end
      ADDRESS_MESH_CONFIG: begin
        read_value[1:0] = shadow.mesh_cell;
        read_value[5:4] = shadow.bayer;
      end
      ADDRESS_GAIN_RG: begin
        read_value[11:0] = shadow.gain_r;
        read_value[27:16] = shadow.gain_g;
      end
      ADDRESS_GAIN_B: read_value[11:0] = shadow.gain_b;
      ADDRESS_SHARPEN: read_value[7:0] = shadow.sharpen_gain;
      ADDRESS_MESH_ADDRESS: read_value[7:0] = mesh_address;
      ADDRESS_MESH_DATA0: read_value = mesh_data[31:0];
      ADDRESS_MESH_DATA1: read_value = mesh_data[63:32];
      ADDRESS_MESH_DATA2: read_value = mesh_data[95:64];
      ADDRESS_OUTPUT: begin
        read_value[8:0] = shadow.out_start;
        read_value[24:16] = shadow.out_width;
      end
      default: begin
      end
    endcase
  end

  // FORWARDING
  logic [31:0] forward_data;

  always_comb begin
    forward_data = ring_in_data;
    if (header) begin
      forward_data[31:24] = hop - 8'd1;
      if (own_header) begin
        forward_data[19:16] = header_status;
      end
    end else if (read_done) begin
      forward_data = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
    end else begin
      ring_out_valid <= word_taken;
      ring_out_sof <= word_taken & ring_in_sof;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_taken) begin
      ring_out_data <= forward_data;
    end
  end

endmodule
