// generated from rtl/bin_reader.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module bin_reader_a94c277 #(
  parameter int PIPES = 2
) (
  input  logic                clk_core,
  input  logic                rst_core_n,

  input  logic                cmb_rd_valid,
  input  logic [8:0]          cmb_rd_addr,
  output logic [23:0]         cmb_bin0,
  output logic [23:0]         cmb_bin1,

  input  logic [PIPES-1:0]    pipe_rd_en,
  input  logic [PIPES*9-1:0]  pipe_rd_addr,
  input  logic [PIPES-1:0]    frame_antenna,
  output logic [PIPES*24-1:0] pipe_rd_data,

  output logic                bins0_read_enable,
  output logic [8:0]          bins0_read_address,
  input  logic [23:0]         bins0_read_data,
  output logic                bins1_read_enable,
  output logic [8:0]          bins1_read_address,
  input  logic [23:0]         bins1_read_data
);

  logic [1:0] corr_read;
  logic [8:0] corr_address0;
  logic [8:0] corr_address1;

  if (PIPES == 2) begin : g_two_pipes
    assign corr_read = pipe_rd_en;
    assign corr_address0 = pipe_rd_addr[8:0];
    assign corr_address1 = pipe_rd_addr[17:9];
    assign pipe_rd_data = {bins1_read_data, bins0_read_data};
  end else begin : g_one_pipe
    logic antenna_q1;
    logic antenna_q2;

    assign corr_read[0] = pipe_rd_en[0] && !frame_antenna[0];
    assign corr_read[1] = pipe_rd_en[0] && frame_antenna[0];
    assign corr_address0 = pipe_rd_addr[8:0];
    assign corr_address1 = pipe_rd_addr[8:0];

    // the data comes back two edges after the request
    always_ff @(posedge clk_core) begin
      antenna_q1 <= frame_antenna[0];
      antenna_q2 <= antenna_q1;
    end

    assign pipe_rd_data = antenna_q2 ? bins1_read_data : bins0_read_data;
  end

  // the combine reads on odd edges from T and the correlator on even ones, so no arbitration
  assign bins0_read_enable = cmb_rd_valid || corr_read[0];
  assign bins1_read_enable = cmb_rd_valid || corr_read[1];
  assign bins0_read_address = cmb_rd_valid ? cmb_rd_addr : corr_address0;
  assign bins1_read_address = cmb_rd_valid ? cmb_rd_addr : corr_address1;

  assign cmb_bin0 = bins0_read_data;
  assign cmb_bin1 = bins1_read_data;

  a_read_parity: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(cmb_rd_valid && (corr_read != 2'd0)));

endmodule
