module spm_return_stage (
  input  logic              clk,
  input  logic              index_bit,
  input  logic [1:0][127:0] rdata,
  output logic [127:0]      selected_rdata
);

  // The copy is kept through synthesis, which would otherwise merge the copies of one port into a
  // single flop at the hub. It needs no reset, because the hub's valid gates the last stage.
  logic index_bit_q;

  (* keep *)
  always_ff @(posedge clk) begin
    index_bit_q <= index_bit;
  end

  assign selected_rdata = rdata[index_bit_q];

endmodule
