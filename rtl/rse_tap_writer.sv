// Tap writer that puts each cluster's eight tile words into the active tap buffer.
module rse_tap_writer
  import rse_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             window,
  input  logic [TILES-1:0] tile_mask,

  input  logic             cluster_end,
  input  logic [4:0]       cluster_index,
  input  logic [127:0]     west_word,
  input  logic [127:0]     east_word,

  output logic             write_request,
  output logic [7:0]       write_address,
  output logic [127:0]     write_data
);

  // A cluster end sampled at edge c has its tile words loaded at c+8, and the
  // chains present them here in slots 0 to 7 during the cycles after edges
  // c+8 to c+15.
  localparam int SLOT_DELAY = 7;

  // GATE ENABLE
  logic window_local;
  logic gate_enable;
  logic writer_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_local <= 1'b0;
    end else begin
      window_local <= window;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= rst || window_local;
  end

  rse_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(writer_clk)
  );

  // CLUSTER END
  logic                  end_sampled;
  logic [4:0]            end_index;
  logic [SLOT_DELAY-1:0] end_delay;
  logic [TILES-1:0]      mask_local;

  always_ff @(posedge writer_clk) begin
    if (rst) begin
      end_sampled <= 1'b0;
      end_delay <= '0;
    end else begin
      end_sampled <= cluster_end;
      end_delay <= {end_delay[SLOT_DELAY-2:0], end_sampled};
    end
  end

  // The index is held until the next cluster end, at least eight edges on,
  // which is no earlier than the edge that copies it into the slot counter.
  always_ff @(posedge writer_clk) begin
    if (cluster_end) begin
      end_index <= cluster_index;
    end

    mask_local <= tile_mask;
  end

  // SLOTS
  logic       slot_active;
  logic [2:0] slot;
  logic [4:0] slot_cluster;

  always_ff @(posedge writer_clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot <= '0;
    end else if (end_delay[SLOT_DELAY-1]) begin
      slot_active <= 1'b1;
      slot <= '0;
    end else begin
      if (slot == 3'd7) begin
        slot_active <= 1'b0;
      end
      slot <= slot + 3'd1;
    end
  end

  always_ff @(posedge writer_clk) begin
    if (end_delay[SLOT_DELAY-1]) begin
      slot_cluster <= end_index;
    end
  end

  // Slot order: west chain nearest stage first, then the east chain.
  logic [2:0] slot_tile;

  always_comb begin
    case (slot)
      3'd0:    slot_tile = 3'd1;
      3'd1:    slot_tile = 3'd7;
      3'd2:    slot_tile = 3'd0;
      3'd3:    slot_tile = 3'd6;
      3'd4:    slot_tile = 3'd5;
      3'd5:    slot_tile = 3'd4;
      3'd6:    slot_tile = 3'd2;
      default: slot_tile = 3'd3;
    endcase
  end

  // WRITE
  logic [127:0] slot_word;

  assign slot_word = slot[2] && slot[1] ? east_word : west_word;

  always_ff @(posedge writer_clk) begin
    write_data <= mask_local[slot_tile] ? slot_word : '0;
  end

  assign write_request = slot_active;
  assign write_address = {slot_cluster, slot_tile};

endmodule
