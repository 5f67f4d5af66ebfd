module spm_return_merge (
  input  logic              clk,
  input  logic              return_row,
  input  logic              return_column,
  input  logic [1:0][127:0] south_rdata,
  input  logic [1:0][127:0] north_rdata,
  output logic [127:0]      half_rdata
);

  logic [127:0] column_0_rdata;
  logic [127:0] column_1_rdata;

  // row stages
  spm_return_stage u_row_0 (
    .clk           (clk),
    .index_bit     (return_row),
    .rdata         ({north_rdata[0], south_rdata[0]}),
    .selected_rdata(column_0_rdata)
  );

  spm_return_stage u_row_1 (
    .clk           (clk),
    .index_bit     (return_row),
    .rdata         ({north_rdata[1], south_rdata[1]}),
    .selected_rdata(column_1_rdata)
  );

  // column stage
  spm_return_stage u_column (
    .clk           (clk),
    .index_bit     (return_column),
    .rdata         ({column_1_rdata, column_0_rdata}),
    .selected_rdata(half_rdata)
  );

endmodule
