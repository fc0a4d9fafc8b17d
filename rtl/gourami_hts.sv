// Gourami-HTS task scheduler

module gourami_hts (
  input  logic        sched_clk,
  input  logic        reg_clk,
  input  logic        sched_rst_n,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  output logic [1:0]  reg_status,
  input  logic [63:0] periph_irq,
  input  logic        pwr_iso_req,
  output logic        pwr_iso_ack,
  output logic        pwr_wake_req,
  output logic [31:0] core_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [31:0] core_irq_sw;
  logic [3:0]  fifo_rptr_gray_sw;
  logic        resp_toggle_sw;
  logic        resp_kind_sw;
  logic [1:0]  resp_status_sw;
  logic [63:0] resp_data_sw;
  logic        ready_echo_sw;
  logic        probe_return_sw;
  logic [6:0]  scan_out_sw;
  logic        rst_hold;
  logic        probe;
  logic [3:0]  fifo_wptr_gray;
  logic [77:0] fifo_word;
  logic        resp_ack_toggle;

  // Always-on domain
  hts_aon u_aon (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .sched_rst_n       (sched_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_status        (reg_status),
    .periph_irq        (periph_irq),
    .pwr_iso_req       (pwr_iso_req),
    .pwr_iso_ack       (pwr_iso_ack),
    .pwr_wake_req      (pwr_wake_req),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0]),
    .scan_out          (scan_out),
    .core_irq_sw       (core_irq_sw),
    .fifo_rptr_gray_sw (fifo_rptr_gray_sw),
    .resp_toggle_sw    (resp_toggle_sw),
    .resp_kind_sw      (resp_kind_sw),
    .resp_status_sw    (resp_status_sw),
    .resp_data_sw      (resp_data_sw),
    .ready_echo_sw     (ready_echo_sw),
    .probe_return_sw   (probe_return_sw),
    .scan_out_sw       (scan_out_sw),
    .core_irq          (core_irq),
    .rst_hold          (rst_hold),
    .probe             (probe),
    .fifo_wptr_gray    (fifo_wptr_gray),
    .fifo_word         (fifo_word),
    .resp_ack_toggle   (resp_ack_toggle)
  );

  // Switched domain
  hts_core u_core (
    .sched_clk       (sched_clk),
    .rst_hold        (rst_hold),
    .probe           (probe),
    .probe_return    (probe_return_sw),
    .ready_echo      (ready_echo_sw),
    .fifo_wptr_gray  (fifo_wptr_gray),
    .fifo_word       (fifo_word),
    .fifo_rptr_gray  (fifo_rptr_gray_sw),
    .resp_toggle     (resp_toggle_sw),
    .resp_kind       (resp_kind_sw),
    .resp_status     (resp_status_sw),
    .resp_data       (resp_data_sw),
    .resp_ack_toggle (resp_ack_toggle),
    .core_irq        (core_irq_sw),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:1]),
    .scan_out        (scan_out_sw)
  );

endmodule
