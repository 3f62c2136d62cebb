module ashburton_mimo #(
  parameter int TAPS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic [47:0]  sample_data,
  input  logic         sample_valid,
  input  logic         sample_frame,

  output logic [47:0]  soft_data,
  output logic         soft_valid,
  output logic         soft_frame,

  input  logic [255:0] fec_bus_in,
  output logic [255:0] fec_bus_out,

  input  logic [7:0]   mgmt_in_data,
  input  logic         mgmt_in_valid,
  input  logic         mgmt_in_last,
  output logic [7:0]   mgmt_out_data,
  output logic         mgmt_out_valid,
  output logic         mgmt_out_last,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
