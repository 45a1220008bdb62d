// generated from rtl/fft_sdf.sv of commit a94c277 by tests/unit/block/make_earlier.sh, do not edit
module fft_sdf_a94c277 #(
  parameter int MEMS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_lead,
  input  logic signed [15:0]     in_re,
  input  logic signed [15:0]     in_im,
  output logic                   out_lead,
  output logic signed [15:0]     out_re,
  output logic signed [15:0]     out_im,
  output logic [MEMS-1:0]        dl_wr_en,
  output logic [MEMS*8-1:0]      dl_wr_addr,
  output logic [MEMS*32-1:0]     dl_wr_data,
  output logic [MEMS-1:0]        dl_rd_en,
  output logic [MEMS*8-1:0]      dl_rd_addr,
  input  logic [MEMS*32-1:0]     dl_rd_data
);

  localparam int STAGES = 8;

  logic               lead [STAGES+1];
  logic signed [15:0] data_re [STAGES+1];
  logic signed [15:0] data_im [STAGES+1];

  assign lead[0] = in_lead;
  assign data_re[0] = in_re;
  assign data_im[0] = in_im;

  // memory m holds the delay line of stage 8 - m
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage

    localparam int MEMORY_INDEX = STAGES - s;
    localparam bit MEMORY = (MEMORY_INDEX < MEMS);

    logic        mem_wr_en;
    logic [7:0]  mem_wr_addr;
    logic [31:0] mem_wr_data;
    logic        mem_rd_en;
    logic [7:0]  mem_rd_addr;
    logic [31:0] mem_rd_data;

    fft_stage_a94c277 #(
      .STAGE  (s),
      .MEMORY (MEMORY)
    ) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_lead     (lead[s-1]),
      .in_re       (data_re[s-1]),
      .in_im       (data_im[s-1]),
      .out_lead    (lead[s]),
      .out_re      (data_re[s]),
      .out_im      (data_im[s]),
      .mem_wr_en   (mem_wr_en),
      .mem_wr_addr (mem_wr_addr),
      .mem_wr_data (mem_wr_data),
      .mem_rd_en   (mem_rd_en),
      .mem_rd_addr (mem_rd_addr),
      .mem_rd_data (mem_rd_data)
    );

    if (MEMORY) begin : g_port
      assign dl_wr_en[MEMORY_INDEX] = mem_wr_en;
      assign dl_wr_addr[MEMORY_INDEX*8 +: 8] = mem_wr_addr;
      assign dl_wr_data[MEMORY_INDEX*32 +: 32] = mem_wr_data;
      assign dl_rd_en[MEMORY_INDEX] = mem_rd_en;
      assign dl_rd_addr[MEMORY_INDEX*8 +: 8] = mem_rd_addr;
      assign mem_rd_data = dl_rd_data[MEMORY_INDEX*32 +: 32];
    end else begin : g_no_port
      assign mem_rd_data = 32'd0;
    end

  end

  assign out_lead = lead[STAGES];
  assign out_re = data_re[STAGES];
  assign out_im = data_im[STAGES];

endmodule
