// Always-on unit

module hts_aon (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        sched_rst_n,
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
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic [31:0] core_irq_sw,
  input  logic [3:0]  fifo_rptr_gray_sw,
  input  logic        resp_toggle_sw,
  input  logic        resp_kind_sw,
  input  logic [1:0]  resp_status_sw,
  input  logic [63:0] resp_data_sw,
  input  logic        ready_echo_sw,
  input  logic        probe_return_sw,
  input  logic [6:0]  scan_out_sw,
  output logic [31:0] core_irq,
  output logic        rst_hold,
  output logic        probe,
  output logic [3:0]  fifo_wptr_gray,
  output logic [77:0] fifo_word,
  output logic        resp_ack_toggle
);

  // NUM_WALKS must equal the localparam of the same name in hts_core, which
  // has no port to report it.
  localparam int NUM_WALKS = 4;
  localparam logic [63:0] ID = {16'd0, 8'd8, 4'd8, 4'(NUM_WALKS), 32'h4854_5331};

  logic        rst;
  logic        xrst;
  logic        clamp_main;
  logic        clamp_echo;
  logic        sched_reset;
  logic        ready;
  logic        releasing;
  logic        ready_echo;
  logic        probe_return_clamped;
  logic        echo;
  logic        probe_return;
  logic [3:0]  fifo_rptr_gray;
  logic        resp_toggle;
  logic        resp_kind;
  logic [1:0]  resp_status;
  logic [63:0] resp_data;
  logic        resp_toggle_sync;
  logic        response;
  logic        room;
  logic        port_room;
  logic        empty;
  logic        port_push;
  logic [77:0] port_word;
  logic        convert;
  logic        convert_hold;
  logic        convert_request;
  logic        convert_enable;
  logic [5:0]  convert_line;
  logic        push;
  logic [77:0] push_word;
  logic        write_pending;
  logic        write_enable;
  logic        write_ctrl;
  logic [63:0] pending;
  logic [63:0] enable;
  logic [63:0] inflight;
  logic        served;
  logic [63:0] pwr_status;

  // Synchronize the reset
  hts_reset_sync u_rst_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (rst)
  );

  // Sequencer
  hts_aon_seq u_seq (
    .clk             (reg_clk),
    .rst             (rst),
    .reg_rst_n       (reg_rst_n),
    .sched_rst_n     (sched_rst_n),
    .test_mode       (test_mode),
    .pwr_iso_req     (pwr_iso_req),
    .echo            (echo),
    .probe_return    (probe_return),
    .sched_reset     (sched_reset),
    .ready           (ready),
    .releasing       (releasing),
    .rst_hold        (rst_hold),
    .probe           (probe),
    .iso_ack         (pwr_iso_ack),
    .clamp_main      (clamp_main),
    .clamp_echo      (clamp_echo)
  );

  // Reset the always-on half of every crossing with the switched domain
  assign xrst = !ready;

  // Clamp the switched outputs
  hts_clamp #(.WIDTH(111)) u_clamp (
    .clamp (clamp_main),
    .d     ({core_irq_sw, fifo_rptr_gray_sw, resp_toggle_sw, resp_kind_sw, resp_status_sw,
             resp_data_sw, scan_out_sw}),
    .q     ({core_irq, fifo_rptr_gray, resp_toggle, resp_kind, resp_status, resp_data, scan_out[7:1]})
  );

  hts_clamp #(.WIDTH(2)) u_clamp_echo (
    .clamp (clamp_echo),
    .d     ({ready_echo_sw, probe_return_sw}),
    .q     ({ready_echo, probe_return_clamped})
  );

  assign scan_out[0] = 1'b0;

  // Synchronize the echo and the probe return
  hts_sync #(.WIDTH(2)) u_echo_sync (
    .clk (reg_clk),
    .d   ({ready_echo, probe_return_clamped}),
    .q   ({echo, probe_return})
  );

  // Capture responses
  hts_sync u_resp_sync (
    .clk (reg_clk),
    .d   (resp_toggle),
    .q   (resp_toggle_sync)
  );

  assign response = !xrst && resp_toggle_sync != resp_ack_toggle;

  always_ff @(posedge reg_clk) begin
    if (xrst) begin
      resp_ack_toggle <= 1'b0;
    end else begin
      resp_ack_toggle <= resp_toggle_sync;
    end
  end

  // Share the command FIFO
  // A waiting line conversion takes the FIFO from the port for one cycle. The
  // choice rests on registered flags only, which keeps the port inputs out of
  // the conversion logic and still lets a line in between back-to-back writes.
  assign port_room = room && !convert_hold;
  assign convert = convert_hold && room && convert_request && served;
  assign push = port_push || convert;
  assign push_word = convert_hold ? {2'd2, 6'd0, convert_line, 64'd0} : port_word;

  always_ff @(posedge reg_clk) begin
    if (xrst) begin
      convert_hold <= 1'b0;
    end else begin
      convert_hold <= convert_request && !convert;
    end
  end

  // Queue commands
  hts_aon_fifo u_fifo (
    .clk       (reg_clk),
    .xrst      (xrst),
    .push      (push),
    .push_word (push_word),
    .rptr_gray (fifo_rptr_gray),
    .room      (room),
    .empty     (empty),
    .wptr_gray (fifo_wptr_gray),
    .fifo_word (fifo_word)
  );

  // Capture interrupt lines
  hts_aon_irq u_irq (
    .clk              (reg_clk),
    .rst              (rst),
    .xrst             (xrst),
    .periph_irq       (periph_irq),
    .write_pending    (write_pending),
    .write_enable     (write_enable),
    .write_ctrl       (write_ctrl),
    .write_data       (reg_wdata),
    .convert          (convert),
    .line_done        (response && resp_kind),
    .line_done_number (resp_data[5:0]),
    .pending          (pending),
    .enable           (enable),
    .inflight         (inflight),
    .convert_enable   (convert_enable),
    .convert_request  (convert_request),
    .convert_line     (convert_line)
  );

  // Request a wake-up
  // The reset gates the request, because the lines are cleared only at the
  // first clock edge that it spans.
  assign pwr_wake_req = !rst && pwr_iso_ack && (pending & enable) != 64'd0;

  // Serve the register port
  // The port answers, pushes and reports PWR_STATUS[0] on this one flag, which
  // sees sched_rst_n only through the sequencer's synchronizer. The reset
  // clears it at once, because ready falls only at the next clock edge.
  assign served = ready && !sched_reset && !rst;
  assign pwr_status = {58'd0, convert_enable, empty, releasing, pwr_iso_ack, pwr_iso_req, served};

  hts_aon_port u_port (
    .clk             (reg_clk),
    .rst             (rst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
    .served          (served),
    .room            (port_room),
    .push            (port_push),
    .push_word       (port_word),
    .response        (response),
    .response_kind   (resp_kind),
    .response_status (resp_status),
    .response_data   (resp_data),
    .write_pending   (write_pending),
    .write_enable    (write_enable),
    .write_ctrl      (write_ctrl),
    .id              (ID),
    .pwr_status      (pwr_status),
    .pending         (pending),
    .enable          (enable),
    .convert_enable  (convert_enable),
    .inflight        (inflight)
  );

endmodule
