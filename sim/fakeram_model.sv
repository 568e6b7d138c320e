// Simulation model of the kit's 256x128 single-port memory with replacing writes.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // Unknown controls spoil the whole array, as in the kit's model
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
