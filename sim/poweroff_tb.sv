// Power-off simulation
`timescale 1ns / 1ps

module poweroff_tb;

  import gourami_hts_regs_pkg::*;

  localparam int IsoAckRiseLimit = 2;
  localparam int IsoAckFallLimit = 40;
  localparam int ReadyPolls = 100;
  localparam int AckLimit = 2000;
  localparam int IrqWaitLimit = 600;
  localparam int OffCycles = 600;
  localparam int StreamWrites = 80;
  localparam int MaxErrors = 20;
  localparam logic [63:0] EnabledLines = (64'd1 << 9) | (64'd1 << 12) | (64'd1 << 33);

  logic        sched_clk;
  logic        reg_clk;
  logic        sched_rst_n;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [63:0] reg_wdata;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic [1:0]  reg_status;
  logic [63:0] periph_irq;
  logic        pwr_iso_req;
  logic        pwr_iso_ack;
  logic        pwr_wake_req;
  logic [31:0] core_irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gourami_hts dut (.*);

  logic reg_clk_run;
  bit   watching;
  bit   isolated;
  bit   switched_ready;
  int   errors;

  `include "poweroff_domain.svh"

  // Clocks
  initial begin
    sched_clk = 1'b0;
    forever #0.625 sched_clk = ~sched_clk;
  end

  initial begin
    reg_clk = 1'b0;
    wait (reg_clk_run);
    #0.37;
    forever #1.25 reg_clk = ~reg_clk;
  end

  task automatic fail(input string what);
    errors++;
    $error("%0t: %s", $realtime, what);
    if (errors >= MaxErrors) $fatal(1, "POWER-OFF FAIL: %0d errors", errors);
  endtask

  // Check the outputs that pass clamps and the always-on inputs behind every clamp
  task automatic check_clamped(input string when);
    if (core_irq !== 32'h0) fail($sformatf("%s: core_irq %h while clamped", when, core_irq));
    if (scan_out[7:1] !== 7'h0) fail($sformatf("%s: switched scan_out %b while clamped", when, scan_out[7:1]));
    if ($isunknown(pwr_wake_req)) fail($sformatf("%s: pwr_wake_req unknown", when));
    if ($isunknown(reg_ack)) fail($sformatf("%s: reg_ack unknown", when));
    errors += switched_inputs_clamped(when);
    if (errors >= MaxErrors) $fatal(1, "POWER-OFF FAIL: %0d errors", errors);
  endtask

  task automatic check_isolated(input string when);
    check_clamped(when);
    if (pwr_iso_ack !== 1'b1) fail($sformatf("%s: pwr_iso_ack %b while isolated", when, pwr_iso_ack));
    if (reg_ack === 1'b1 && ($isunknown(reg_status) || $isunknown(reg_rdata)))
      fail($sformatf("%s: reg_status %b reg_rdata %h with reg_ack", when, reg_status, reg_rdata));
  endtask

  // Watch the clamps at every edge of both clocks while isolated
  always @(reg_clk) if (isolated) check_isolated($sformatf("reg_clk %b", reg_clk));
  always @(posedge sched_clk) if (isolated) check_isolated("sched_clk");

  // Watch the port: known, and an acknowledge only for a request
  always @(posedge reg_clk) begin
    if (watching) begin
      if ($isunknown(reg_ack) || $isunknown(pwr_iso_ack) || $isunknown(pwr_wake_req))
        fail($sformatf("reg_ack %b pwr_iso_ack %b pwr_wake_req %b", reg_ack, pwr_iso_ack, pwr_wake_req));
      if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack without a request");
      if (reg_ack === 1'b1 && (reg_status === 2'd3 || $isunknown(reg_status)))
        fail($sformatf("reg_status %b", reg_status));
      if (reg_ack === 1'b1 && reg_status !== StatusOk && reg_rdata !== 64'h0)
        fail($sformatf("reg_rdata %h with status %0d", reg_rdata, reg_status));
    end
  end

  always @(posedge sched_clk) begin
    if (switched_ready && $isunknown(core_irq)) fail($sformatf("core_irq %b", core_irq));
  end

  // One access at the port
  task automatic access(input logic write, input logic [11:0] address, input logic [63:0] data,
                        output logic [1:0] status, output logic [63:0] rdata);
    int waited;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < AckLimit);
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge at %h", address));
    status = reg_status;
    rdata = reg_rdata;
    #0.2;
    reg_req = 1'b0;
  endtask

  task automatic expect_access(input logic write, input logic [11:0] address, input logic [63:0] data,
                               input logic [1:0] status, input string what);
    logic [1:0]  got;
    logic [63:0] rdata;
    access(write, address, data, got, rdata);
    if (got !== status) fail($sformatf("%s: status %0d, expected %0d", what, got, status));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [63:0] data);
    expect_access(1'b1, address, data, StatusOk, $sformatf("write of %h", address));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [63:0] expected, input logic [63:0] mask,
                            input string what);
    logic [1:0]  status;
    logic [63:0] rdata;
    access(1'b0, address, 64'h0, status, rdata);
    if (status !== StatusOk || (rdata & mask) !== (expected & mask))
      fail($sformatf("%s: status %0d data %h, expected %h under %h", what, status, rdata, expected, mask));
  endtask

  // Poll PWR_STATUS until the switched domain is ready
  task automatic wait_ready(input string what);
    logic [1:0]  status;
    logic [63:0] rdata;
    int polls;
    polls = 0;
    do begin
      access(1'b0, AddrPwrStatus, 64'h0, status, rdata);
      polls++;
    end while (!(status === StatusOk && rdata[PwrReady] === 1'b1) && polls < ReadyPolls);
    if (!(status === StatusOk && rdata[PwrReady] === 1'b1))
      fail($sformatf("%s: switched domain not ready after %0d polls", what, polls));
    else
      $display("power-off: %s: ready after %0d polls of PWR_STATUS", what, polls);
  endtask

  task automatic wait_irq(input logic [31:0] expected, input string what);
    int cycles;
    cycles = 0;
    while (core_irq !== expected && cycles < IrqWaitLimit) begin
      @(posedge sched_clk);
      cycles++;
    end
    if (core_irq !== expected) fail($sformatf("%s: core_irq %h, expected %h", what, core_irq, expected));
  endtask

  // Raise pwr_iso_req and wait for the acknowledge
  task automatic isolate();
    int cycles;
    @(negedge reg_clk);
    pwr_iso_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (pwr_iso_ack !== 1'b1 && cycles <= IsoAckRiseLimit);
    if (pwr_iso_ack !== 1'b1) fail($sformatf("pwr_iso_ack low %0d reg_clk cycles after pwr_iso_req", cycles));
    @(negedge reg_clk);
    isolated = 1'b1;
  endtask

  // VDD_SW on with unknown switched state, then the sequencer brings the domain up
  task automatic power_up(input string what);
    int cycles;
    int known;
    $display("power-off: %s: VDD_SW on", what);
    switched_domain_on();
    #0.01;
    known = switched_state_known();
    $display("power-off: %s: %0d of %0d switched registers known at power-up", what, known, SWITCHED_STATE_COUNT);
    if (known != (SWITCHED_STATE_DRAWN ? SWITCHED_STATE_COUNT : 0)) fail("switched registers not at their power-up values");
    repeat (20) @(posedge reg_clk);
    @(negedge reg_clk);
    isolated = 1'b0;
    pwr_iso_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (pwr_iso_ack === 1'b1 && (core_irq !== 32'h0 || scan_out[7:1] !== 7'h0))
        fail($sformatf("%s: core_irq %h scan_out %b before the release", what, core_irq, scan_out));
    end while (pwr_iso_ack !== 1'b0 && cycles <= IsoAckFallLimit);
    if (pwr_iso_ack !== 1'b0)
      fail($sformatf("%s: pwr_iso_ack still %b %0d reg_clk cycles after pwr_iso_req fell", what, pwr_iso_ack,
                     cycles));
    else
      $display("power-off: %s: pwr_iso_ack fell after %0d reg_clk cycles", what, cycles);
    wait_ready(what);
    switched_ready = 1'b1;
    switched_asserts(1'b1);
  endtask

  // Stream equal-priority creates into one pending queue, each landing behind all before it
  int stream_task;
  int stream_ok;
  bit stream_stop;
  bit stream_idle;

  task automatic stream_creates(input int ready_queue, input int pending_queue);
    logic [1:0]  status;
    logic [63:0] rdata;
    stream_idle = 1'b0;
    while (!stream_stop) begin
      access(1'b1, AddrCreate, create_data(stream_task, 5, ready_queue, 1'b1, pending_queue, context_of(stream_task)),
             status, rdata);
      if (status !== StatusOk) fail($sformatf("create of task %0d: status %0d", stream_task, status));
      stream_task++;
      stream_ok++;
    end
    stream_idle = 1'b1;
  endtask

  // Wait until an access has been held without an acknowledge for some cycles
  task automatic wait_held(input int cycles, input string what);
    int held;
    held = 0;
    for (int cycle = 0; cycle < AckLimit && held < cycles; cycle++) begin
      @(posedge reg_clk);
      held = (reg_req === 1'b1 && reg_ack !== 1'b1) ? held + 1 : 0;
    end
    if (held < cycles) fail(what);
  endtask

  logic [1:0]  status;
  logic [1:0]  read_status;
  logic [63:0] rdata;
  logic [63:0] lines_seen;
  logic [63:0] lines_now;
  bit          read_done;
  int          polls;

  initial begin
    errors = 0;
    watching = 1'b0;
    isolated = 1'b0;
    switched_ready = 1'b0;
    reg_clk_run = 1'b0;
    sched_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    periph_irq = '0;
    pwr_iso_req = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    read_done = 1'b0;
    $timeformat(-9, 2, " ns", 12);

    // VDD_SW off and reg_clk stopped: the clamps must hold from reg_rst_n alone
    $display("power-off: VDD_SW off from time 0, reg_clk stopped, reg_rst_n low");
    switched_asserts(1'b0);
    switched_domain_off();
    #1;
    if (switched_outputs_known() != 0) fail($sformatf("%0d switched outputs known while off", switched_outputs_known()));
    check_clamped("t=1ns");
    #49;
    check_clamped("t=50ns");
    #50;
    check_clamped("t=100ns");

    $display("power-off: reg_clk running, resets released");
    reg_clk_run = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    sched_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    watching = 1'b1;
    @(negedge reg_clk);
    if (pwr_iso_ack !== 1'b1) fail("pwr_iso_ack low after reset with pwr_iso_req high");
    isolated = 1'b1;
    repeat (16) @(posedge reg_clk);
    expect_access(1'b1, AddrSignal, signal_data(30), StatusOff, "SIGNAL while off from time 0");
    expect_access(1'b0, queue_addr(0), 64'h0, StatusOff, "QUEUE read while off from time 0");
    power_up("first power-up");

    // Two classes with a promise each, a pending queue and a bound line
    $display("power-off: traffic: two promises, conversion on");
    write_ok(AddrNodeSet, node_set_data(1, 0, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, queue_child(20),
                                                           queue_child(10))));
    write_ok(AddrNodeLink, node_link_data(1, 0, 0, 1'b1, 0));
    write_ok(AddrQueue, queue_data(10, KindReady, 1, 0));
    write_ok(AddrQueue, queue_data(20, KindReady, 1, 1));
    write_ok(AddrClass, class_data(1, 1));
    write_ok(AddrNodeSet, node_set_data(2, 0, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, queue_child(11))));
    write_ok(AddrNodeLink, node_link_data(2, 0, 0, 1'b1, 1));
    write_ok(AddrQueue, queue_data(11, KindReady, 2, 0));
    write_ok(AddrQueue, queue_data(30, KindPending, 0, 0));
    write_ok(AddrBind, bind_data(9, 30, 1'b1));
    write_ok(AddrCreate, create_data(1, 50, 10, 1'b0, 0, context_of(1)));
    write_ok(AddrCreate, create_data(2, 60, 11, 1'b0, 0, context_of(2)));
    write_ok(AddrIrqEnable, EnabledLines);
    write_ok(AddrIrqCtrl, 64'h1);
    wait_irq(32'h3, "promises before isolation");
    check_read(AddrPwrStatus, 64'h31, 64'h3F, "PWR_STATUS before isolation");

    // Fill the FIFO and the command queue with creates that all walk pending queue 30
    $display("power-off: traffic into one busy pending queue");
    stream_task = 100;
    stream_ok = 0;
    stream_stop = 1'b0;
    fork
      stream_creates(20, 30);
    join_none
    wait_held(4, "the command FIFO never filled");
    stream_stop = 1'b1;
    wait (stream_idle);
    $display("power-off: the FIFO held a create after %0d creates", stream_ok);

    // Line 9 converts behind them, so its signal is still in flight at isolation
    @(negedge reg_clk);
    periph_irq[9] = 1'b1;
    polls = 0;
    do begin
      access(1'b0, AddrIrqInflight, 64'h0, status, rdata);
      polls++;
    end while (!(status === StatusOk && rdata[9] === 1'b1) && polls < 200);
    if (rdata[9] !== 1'b1) fail("line 9 never went in flight");
    check_read(AddrPwrStatus, 64'h21, 64'h3F, "PWR_STATUS with commands in the FIFO");
    if (core_irq !== 32'h3) fail($sformatf("core_irq %h before isolation, expected 3", core_irq));

    // Isolate while a read waits for every earlier command
    $display("power-off: isolation with a read outstanding, line 9 in flight, two promises");
    fork
      begin
        access(1'b0, AddrSchedStatus, 64'h0, read_status, rdata);
        read_done = 1'b1;
      end
    join_none
    wait_held(4, "SCHED_STATUS answered before isolation");
    isolate();
    wait (read_done);
    if (read_status !== StatusOff) fail($sformatf("outstanding read completed with status %0d, not OFF", read_status));
    periph_irq[9] = 1'b0;
    check_read(AddrPwrStatus, 64'h06, 64'h2F, "PWR_STATUS while isolated");
    check_read(AddrIrqCtrl, 64'h0, '1, "IRQ_CTRL after isolation");
    check_read(AddrIrqInflight, 64'h0, '1, "IRQ_INFLIGHT after isolation");
    check_read(AddrIrqPending, 64'd1 << 9, '1, "IRQ_PENDING after isolation");
    if (pwr_wake_req !== 1'b1) fail("pwr_wake_req low with line 9 pending and enabled");

    // VDD_SW off
    $display("power-off: VDD_SW off");
    switched_asserts(1'b0);
    switched_domain_off();
    switched_ready = 1'b0;
    #0.01;
    if (switched_outputs_known() != 0) fail($sformatf("%0d switched outputs known while off", switched_outputs_known()));
    if (switched_state_known() != 0) fail($sformatf("%0d switched registers known while off", switched_state_known()));
    repeat (8) @(posedge reg_clk);

    $display("power-off: switched accesses answer OFF, always-on registers are served");
    expect_access(1'b1, AddrSignal, signal_data(30), StatusOff, "SIGNAL while off");
    expect_access(1'b1, AddrCreate, create_data(3, 9, 10, 1'b0, 0, context_of(3)), StatusOff, "CREATE while off");
    expect_access(1'b0, queue_addr(10), 64'h0, StatusOff, "QUEUE read while off");
    expect_access(1'b0, fetch_addr(0), 64'h0, StatusOff, "FETCH read while off");
    expect_access(1'b0, task_addr(1), 64'h0, StatusOff, "TASK read while off");
    expect_access(1'b0, AddrSchedStatus, 64'h0, StatusOff, "SCHED_STATUS read while off");
    expect_access(1'b0, AddrCreate, 64'h0, StatusErr, "read of a command register while off");
    expect_access(1'b1, AddrId, 64'h0, StatusErr, "write of ID while off");
    check_read(AddrId, {16'h0, 8'd8, 4'd8, 4'd0, IdValue}, 64'h0000_FFF0_FFFF_FFFF, "ID while off");
    write_ok(AddrIrqEnable, EnabledLines | (64'd1 << 40));
    check_read(AddrIrqEnable, EnabledLines | (64'd1 << 40), '1, "IRQ_ENABLE while off");
    write_ok(AddrIrqEnable, EnabledLines);

    // Clear the pending lines, then toggle only lines that are not enabled
    $display("power-off: %0d reg_clk cycles of toggling lines", OffCycles);
    write_ok(AddrIrqPending, '1);
    repeat (2) @(posedge reg_clk);
    if (pwr_wake_req !== 1'b0) fail("pwr_wake_req high with no line pending");
    lines_seen = '0;
    for (int step = 0; step < OffCycles / 3; step++) begin
      @(negedge reg_clk);
      lines_now = {$urandom, $urandom} & ~EnabledLines;
      lines_seen |= lines_now & ~periph_irq;
      periph_irq = lines_now;
      repeat (3) begin
        @(posedge reg_clk);
        if (pwr_wake_req !== 1'b0) fail("pwr_wake_req high for lines that are not enabled");
      end
    end
    periph_irq = '0;
    repeat (4) @(posedge reg_clk);
    check_read(AddrIrqPending, lines_seen, '1, "IRQ_PENDING after the toggling");

    $display("power-off: an enabled line raises the wake request");
    @(negedge reg_clk);
    periph_irq[33] = 1'b1;
    repeat (6) @(posedge reg_clk);
    periph_irq[33] = 1'b0;
    if (pwr_wake_req !== 1'b1) fail("no wake request for line 33");
    check_read(AddrIrqPending, lines_seen | (64'd1 << 33), '1, "IRQ_PENDING after line 33");

    $display("power-off: reg_rst_n pulse while off");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    watching = 1'b0;
    #0.3;
    check_clamped("during reg_rst_n");
    repeat (3) @(posedge reg_clk);
    check_clamped("during reg_rst_n");
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    watching = 1'b1;
    if (pwr_wake_req !== 1'b0) fail("pwr_wake_req high after reg_rst_n cleared the lines");
    expect_access(1'b1, AddrCreate, create_data(4, 9, 10, 1'b0, 0, context_of(4)), StatusOff,
                  "CREATE after reg_rst_n while off");
    check_read(AddrIrqEnable, 64'h0, '1, "IRQ_ENABLE after reg_rst_n");
    write_ok(AddrIrqEnable, EnabledLines);
    @(negedge reg_clk);
    periph_irq[33] = 1'b1;
    repeat (6) @(posedge reg_clk);
    if (pwr_wake_req !== 1'b1) fail("no wake request for line 33 after reg_rst_n");

    // Power-up and a served switched access, with nothing left of the traffic
    power_up("second power-up");
    periph_irq[33] = 1'b0;
    if (core_irq !== 32'h0) fail($sformatf("core_irq %h after power-up", core_irq));
    check_read(AddrPwrStatus, 64'h01, 64'h2F, "PWR_STATUS after power-up");
    check_read(AddrIrqCtrl, 64'h0, '1, "IRQ_CTRL after power-up");
    check_read(AddrIrqPending, 64'd1 << 33, '1, "IRQ_PENDING after power-up");
    check_read(AddrSchedStatus, 64'd1 << SchedIdle, 64'h11F, "SCHED_STATUS after power-up");
    check_read(AddrError, 64'h0, '1, "ERROR after power-up");
    check_read(queue_addr(10), 64'h0, 64'h1, "QUEUE 10 after power-up");
    check_read(queue_addr(20), 64'h0, 64'h1, "QUEUE 20 after power-up");
    check_read(queue_addr(30), 64'h0, 64'h1, "QUEUE 30 after power-up");
    check_read(task_addr(1), 64'h0, 64'h7, "TASK 1 after power-up");
    check_read(task_addr(120), 64'h0, 64'h7, "TASK 120 after power-up");
    check_read(binding_addr(9), 64'h0, 64'h100, "BINDING 9 after power-up");

    $display("power-off: rebuilt scheduler signalled by the line captured while off");
    write_ok(AddrNodeSet, node_set_data(1, 0, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, queue_child(10))));
    write_ok(AddrNodeLink, node_link_data(1, 0, 0, 1'b1, 0));
    write_ok(AddrQueue, queue_data(10, KindReady, 1, 0));
    write_ok(AddrQueue, queue_data(30, KindPending, 0, 0));
    write_ok(AddrCreate, create_data(200, 90, 10, 1'b1, 30, context_of(200)));
    write_ok(AddrBind, bind_data(33, 30, 1'b1));
    check_read(queue_addr(30), queue_value(1'b1, KindPending, 1, 200, 200, 0), 64'h1_FFFF_FFFF,
               "QUEUE 30 with task 200 waiting");
    if (core_irq !== 32'h0) fail($sformatf("core_irq %h before conversion is enabled", core_irq));
    write_ok(AddrIrqCtrl, 64'h1);
    wait_irq(32'h1, "line 33 signals task 200");
    check_read(fetch_addr(0), fetch_value(200, 90, context_of(200)), FetchMask, "FETCH of task 200");
    repeat (20) @(posedge reg_clk);
    if (core_irq !== 32'h0) fail($sformatf("core_irq %h after the FETCH", core_irq));
    check_read(AddrIrqPending, 64'h0, '1, "IRQ_PENDING after the conversion");
    check_read(AddrIrqInflight, 64'h0, '1, "IRQ_INFLIGHT after the signal");

    if (errors == 0) begin
      $display("POWER-OFF PASS");
    end else begin
      $fatal(1, "POWER-OFF FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $fatal(1, "POWER-OFF FAIL: watchdog");
  end

endmodule
