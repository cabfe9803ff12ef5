module mhx_config_register #(
  parameter logic [31:0] FIELDS = 32'hFFFF_FFFF,
  parameter logic [31:0] RESET_VALUE = 32'h0000_0000
) (
  input  logic clk,
  input  logic rst,
  input  logic write,
  input  logic [3:0] strobe,
  input  logic [31:0] data,
  output logic [31:0] value
);

  // bits outside FIELDS stay at 0 and are removed in synthesis
  for (genvar b = 0; b < 4; b++) begin : g_byte
    always_ff @(posedge clk) begin
      if (rst) begin
        value[8*b +: 8] <= RESET_VALUE[8*b +: 8] & FIELDS[8*b +: 8];
      end else if (write & strobe[b]) begin
        value[8*b +: 8] <= data[8*b +: 8] & FIELDS[8*b +: 8];
      end
    end
  end

endmodule
