module mhx_event_counter (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic event_valid,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      count <= '0;
    end else if (event_valid) begin
      count <= count + 32'd1;
    end
  end

endmodule
