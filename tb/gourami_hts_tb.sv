// Gourami-HTS top-level testbench

`timescale 1ns / 1ps

module gourami_hts_tb;

  import gourami_hts_regs_pkg::*;

  localparam realtime RegPeriod = 2.5;
  localparam realtime RegPhase = 0.37;
  localparam realtime WatchdogTime = 2_000_000.0;
  localparam int MaxErrors = 5;
  localparam int MaxVectors = 32768;
  localparam int AckLimit = 20000;
  localparam int ReadyLimit = 400;
  localparam int IsoAckRiseLimit = 2;
  localparam int IsoAckFallLimit = 40;
  localparam int IrqWaitLimit = 600;
  localparam int FifoDepth = 8;
  localparam real IntervalBound = 4.0;
  localparam int LatencyExcessBound = 12;

  // generate the clocks
  realtime sched_period = 1.25;
  logic sched_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic sched_clock_on = 1'b0;
  logic reg_clock_on = 1'b0;

  always begin
    wait (sched_clock_on);
    #(sched_period / 2.0) sched_clk = 1'b1;
    #(sched_period / 2.0) sched_clk = 1'b0;
  end

  always begin
    wait (reg_clock_on);
    #(RegPeriod / 2.0) reg_clk = 1'b1;
    #(RegPeriod / 2.0) reg_clk = 1'b0;
  end

  longint sched_edges = 0;
  longint reg_edges = 0;

  always @(posedge sched_clk) sched_edges++;
  always @(posedge reg_clk) reg_edges++;

  // Outputs are sampled just before each reg_clk edge and inputs change at the falling edge,
  // so that no check depends on the order of events at the clock edge.
  logic reg_sample = 1'b0;

  always @(negedge reg_clk) begin
    #(RegPeriod / 2.0 - 0.05);
    reg_sample = 1'b1;
    #(0.01);
    reg_sample = 1'b0;
  end

  // connect the design
  logic sched_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [63:0] reg_wdata = 64'd0;
  logic reg_ack;
  logic [63:0] reg_rdata;
  logic [1:0] reg_status;
  logic [63:0] periph_irq = 64'd0;
  logic pwr_iso_req = 1'b0;
  logic pwr_iso_ack;
  logic pwr_wake_req;
  logic [31:0] core_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  gourami_hts dut (
    .sched_clk   (sched_clk),
    .reg_clk     (reg_clk),
    .sched_rst_n (sched_rst_n),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_status  (reg_status),
    .periph_irq  (periph_irq),
    .pwr_iso_req (pwr_iso_req),
    .pwr_iso_ack (pwr_iso_ack),
    .pwr_wake_req(pwr_wake_req),
    .core_irq    (core_irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // report errors and progress
  string test_name = "";
  string step = "power-up";
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %t [%s] %s", $realtime, step, message);
    if (error_count >= MaxErrors) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void fail_now(string message);
    error_count++;
    $display("ERROR %t [%s] %s", $realtime, step, message);
    $display("BENCH FAIL: %s", test_name);
    $finish;
  endfunction

  function automatic void begin_step(string name);
    step = name;
    $display("%t %s: %s", $realtime, test_name, name);
  endfunction

  initial begin
    #(WatchdogTime);
    fail_now("watchdog expired");
  end

  // watch the ports
  logic checks_on = 1'b0;
  logic irq_quiet = 1'b0;
  logic iso_ack_before = 1'b0;
  int reg_reset_age = 0;

  always @(posedge reg_sample) begin
    if (!reg_rst_n) reg_reset_age = 0;
    else if (reg_reset_age < 1000) reg_reset_age++;

    if (checks_on) begin
      if ($isunknown({reg_ack, pwr_iso_ack, pwr_wake_req}))
        report_error($sformatf("unknown port output: reg_ack %b, pwr_iso_ack %b, pwr_wake_req %b",
                               reg_ack, pwr_iso_ack, pwr_wake_req));
      if (reg_ack === 1'b1 && reg_reset_age <= 2)
        report_error("reg_ack high while reg_rst_n is low or within two reg_clk cycles after it");
      if (reg_ack === 1'b1 && reg_req !== 1'b1)
        report_error("reg_ack high without a request");
      if (reg_ack === 1'b1 && ($isunknown(reg_status) || reg_status == 2'd3))
        report_error($sformatf("reg_status %b returned", reg_status));
      if (reg_ack === 1'b1 && (reg_we === 1'b1 || reg_status !== StatusOk) && reg_rdata !== 64'd0)
        report_error($sformatf("reg_rdata 0x%016h on a write or an answer that is not OK", reg_rdata));

      // Skip the cycle in which pwr_iso_ack moves, because both outputs are registered.
      if (pwr_wake_req === 1'b1 && pwr_iso_ack !== 1'b1 && iso_ack_before !== 1'b1)
        report_error("pwr_wake_req high while pwr_iso_ack is low");
    end
    iso_ack_before = pwr_iso_ack;
  end

  always @(negedge reg_clk) begin
    if (checks_on && pwr_iso_ack === 1'b1 && core_irq !== 32'd0)
      report_error($sformatf("core_irq 0x%08h while pwr_iso_ack is high", core_irq));
    if (checks_on && pwr_iso_ack === 1'b1 && scan_out[7:1] !== 7'd0)
      report_error($sformatf("switched scan_out 0x%02h while pwr_iso_ack is high", scan_out[7:1]));
    if (irq_quiet && core_irq !== 32'd0)
      report_error($sformatf("core_irq 0x%08h rose with no command issued", core_irq));
  end

  always @(negedge sched_clk) begin
    if (checks_on && $isunknown(core_irq))
      report_error($sformatf("unknown core_irq %b", core_irq));
  end

  // drive the register port
  realtime last_ack_time = 0.0;
  longint last_ack_sched_edge = 0;
  int access_serial = 0;

  task automatic port_access(input logic write, input logic [11:0] address,
                             input logic [63:0] data, output logic [63:0] read_data,
                             output logic [1:0] status, output int cycles);
    int serial;
    @(negedge reg_clk);
    access_serial++;
    serial = access_serial;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 64'd0;
    cycles = 0;
    do begin
      @(posedge reg_sample);
      cycles++;
      if (cycles > AckLimit)
        fail_now($sformatf("%s of 0x%03h not acknowledged in %0d reg_clk cycles",
                           write ? "write" : "read", address, AckLimit));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    status = reg_status;
    @(posedge reg_clk);
    last_ack_time = $realtime;
    last_ack_sched_edge = sched_edges;

    // Drop the request at the next falling edge unless another access has driven the port.
    fork
      begin
        @(negedge reg_clk);
        if (access_serial == serial) reg_req = 1'b0;
      end
    join_none
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [63:0] data,
                           input logic [1:0] expected = StatusOk);
    logic [63:0] read_data;
    logic [1:0] status;
    int cycles;
    port_access(1'b1, address, data, read_data, status, cycles);
    if (status !== expected)
      report_error($sformatf("write 0x%03h data 0x%016h: status %0d, expected %0d",
                             address, data, status, expected));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [63:0] data);
    logic [1:0] status;
    int cycles;
    port_access(1'b0, address, 64'd0, data, status, cycles);
    if (status !== StatusOk)
      report_error($sformatf("read 0x%03h: status %0d, expected OK", address, status));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [63:0] expected,
                           input logic [63:0] mask, input string what);
    logic [63:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: 0x%03h read 0x%016h, expected 0x%016h under mask 0x%016h",
                             what, address, data, expected, mask));
  endtask

  // Check the status and the number of reg_clk cycles that an access took.
  task automatic check_access(input logic write, input logic [11:0] address,
                              input logic [63:0] data, input logic [1:0] expected,
                              input int expected_cycles, input string what);
    logic [63:0] read_data;
    logic [1:0] status;
    int cycles;
    port_access(write, address, data, read_data, status, cycles);
    if (status !== expected)
      report_error($sformatf("%s: status %0d, expected %0d", what, status, expected));
    if (expected_cycles > 0 && cycles != expected_cycles)
      report_error($sformatf("%s: acknowledged in cycle %0d of the request, expected %0d",
                             what, cycles, expected_cycles));
  endtask

  // wait on the block
  task automatic wait_ready();
    logic [63:0] value;
    logic [1:0] status;
    int cycles;
    longint start = reg_edges;
    forever begin
      port_access(1'b0, AddrPwrStatus, 64'd0, value, status, cycles);
      if (status !== StatusOk)
        report_error($sformatf("PWR_STATUS read: status %0d", status));
      if (value[PwrReady] === 1'b1) break;
      if (reg_edges - start > longint'(ReadyLimit))
        fail_now($sformatf("switched domain not ready %0d reg_clk cycles after reset or power-on",
                           ReadyLimit));
    end
  endtask

  // Look for the sequencer leaving READY, then wait until it is back.
  task automatic await_recovery();
    logic [63:0] value;
    logic [1:0] status;
    int cycles;
    int polls = 0;
    do begin
      port_access(1'b0, AddrPwrStatus, 64'd0, value, status, cycles);
      polls++;
      if (status !== StatusOk)
        report_error($sformatf("PWR_STATUS read: status %0d", status));
      if (polls > 8) begin
        report_error("PWR_STATUS never showed the switched domain in reset after a reset pulse");
        break;
      end
    end while (value[PwrReady] !== 1'b0);
    wait_ready();
  endtask

  task automatic settle(input int extra_cycles);
    logic [63:0] value;
    logic [1:0] status;
    int cycles;
    longint start = reg_edges;
    forever begin
      port_access(1'b0, AddrSchedStatus, 64'd0, value, status, cycles);
      if (status === StatusOk && value[SchedIdle] === 1'b1) break;
      if (status === StatusOff && pwr_iso_req === 1'b1) break;
      if (status !== StatusOk && status !== StatusOff)
        report_error($sformatf("SCHED_STATUS read: status %0d", status));
      if (reg_edges - start > longint'(AckLimit)) fail_now("block never became idle");
    end
    if (sched_clock_on) repeat (extra_cycles) @(posedge sched_clk);
    else repeat ((extra_cycles + 1) / 2) @(posedge reg_clk);
  endtask

  task automatic pulse_line(input int line, input int cycles);
    @(negedge reg_clk);
    periph_irq[line] = 1'b1;
    repeat (cycles) @(negedge reg_clk);
    periph_irq[line] = 1'b0;
    // Let the synchronizer and edge detector finish, so that a following read sees the capture.
    repeat (4) @(negedge reg_clk);
  endtask

  task automatic set_isolation(input logic request, output int cycles);
    @(negedge reg_clk);
    pwr_iso_req = request;
    cycles = 0;
    do begin
      @(posedge reg_sample);
      cycles++;
      if (cycles > ReadyLimit)
        fail_now($sformatf("pwr_iso_ack did not follow pwr_iso_req = %b", request));
    end while (pwr_iso_ack !== request);
    if (request && cycles > IsoAckRiseLimit)
      report_error($sformatf("pwr_iso_ack rose %0d reg_clk cycles after pwr_iso_req, not in the next cycle",
                             cycles));
    if (!request && cycles > IsoAckFallLimit)
      report_error($sformatf("pwr_iso_ack fell %0d reg_clk cycles after pwr_iso_req, bound %0d",
                             cycles, IsoAckFallLimit));
  endtask

  task automatic pulse_sched_reset(input realtime low_time);
    sched_rst_n = 1'b0;
    #(low_time);
    sched_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_irq(input int element, output int waited);
    waited = 0;
    while (core_irq[element] !== 1'b1) begin
      @(negedge sched_clk);
      waited++;
      if (waited > IrqWaitLimit) begin
        report_error($sformatf("core_irq[%0d] did not rise within %0d sched_clk cycles",
                               element, IrqWaitLimit));
        break;
      end
    end
  endtask

  task automatic check_irq(input logic [31:0] expected, input string what);
    @(negedge reg_clk);
    if (core_irq !== expected)
      report_error($sformatf("%s: core_irq 0x%08h, expected 0x%08h", what, core_irq, expected));
  endtask

  task automatic fetch_task(input int element, input int task_id, input int task_priority);
    check_reg(fetch_addr(element), fetch_value(task_id, task_priority, context_of(task_id)), FetchMask,
              $sformatf("FETCH of element %0d", element));
  endtask

  // play the model's vectors
  logic [211:0] vectors [MaxVectors];
  realtime stream_times[$];
  int stream_cycles[$];

  function automatic void vector_error(int index, string message);
    report_error($sformatf("vector %0d: %s", index, message));
  endfunction

  task automatic play_vectors(input string file_name, input bit measure_stream);
    int file;
    int count;
    int stream_first;
    int stream_last;
    logic [3:0] op;
    logic [11:0] address;
    logic [63:0] data;
    logic [63:0] expected;
    logic [63:0] mask;
    logic [1:0] expected_status;
    logic [63:0] read_data;
    logic [1:0] status;
    int cycles;
    int low_cycles;
    realtime low_time;

    // load the file
    file = $fopen(file_name, "r");
    if (file == 0) fail_now($sformatf("cannot open vector file %s", file_name));
    $fclose(file);
    foreach (vectors[index]) vectors[index] = '0;
    $readmemh(file_name, vectors);

    count = 0;
    while (count < MaxVectors && vectors[count][209:206] !== 4'd0) begin
      if ($isunknown(vectors[count]) || vectors[count][211:210] !== 2'b00
          || vectors[count][209:206] > 4'd9)
        fail_now($sformatf("%s: vector %0d is malformed", file_name, count));
      count++;
    end
    if (count == 0) fail_now($sformatf("%s holds no vectors", file_name));
    if (count == MaxVectors) fail_now($sformatf("%s has no end vector", file_name));
    $display("%t %s: %0d vectors from %s", $realtime, test_name, count, file_name);

    // The insert stream is the run of CREATE writes after the last idle vector.
    stream_first = 0;
    for (int index = 0; index < count; index++)
      if (vectors[index][209:206] == 4'd9) stream_first = index + 1;
    stream_last = stream_first - 1;
    while (stream_last + 1 < count && vectors[stream_last + 1][209:206] == 4'd1
           && vectors[stream_last + 1][205:194] == AddrCreate)
      stream_last++;

    for (int index = 0; index < count; index++) begin
      op = vectors[index][209:206];
      address = vectors[index][205:194];
      data = vectors[index][193:130];
      expected = vectors[index][129:66];
      mask = vectors[index][65:2];
      expected_status = vectors[index][1:0];
      if (index % 2000 == 0 && index > 0)
        $display("%t %s: vector %0d of %0d", $realtime, test_name, index, count);

      case (op)
        4'd1: begin
          port_access(1'b1, address, data, read_data, status, cycles);
          if (status !== expected_status)
            vector_error(index, $sformatf("write 0x%03h data 0x%016h: status %0d, expected %0d",
                                          address, data, status, expected_status));
          if (measure_stream && index >= stream_first && index <= stream_last) begin
            stream_times.push_back(last_ack_time);
            stream_cycles.push_back(cycles);
          end
        end
        4'd2: begin
          port_access(1'b0, address, 64'd0, read_data, status, cycles);
          if (status !== expected_status)
            vector_error(index, $sformatf("read 0x%03h: status %0d, expected %0d",
                                          address, status, expected_status));
          else if ((read_data & mask) !== (expected & mask))
            vector_error(index, $sformatf("read 0x%03h: 0x%016h, expected 0x%016h under mask 0x%016h",
                                          address, read_data, expected, mask));
        end
        4'd3: settle(int'(data[15:0]));
        4'd4: begin
          @(negedge reg_clk);
          if (core_irq !== expected[31:0])
            vector_error(index, $sformatf("core_irq 0x%08h, expected 0x%08h", core_irq,
                                          expected[31:0]));
        end
        4'd5: pulse_line(int'(data[5:0]), int'(data[15:8]) + 1);
        4'd6: begin
          set_isolation(data[0], cycles);
          if (!data[0]) wait_ready();
        end
        4'd7: begin
          low_cycles = data[15:0] == 16'd0 ? 1 : int'(data[15:0]);
          low_time = sched_period * low_cycles;
          @(negedge sched_clk);
          #(sched_period / 4.0);
          pulse_sched_reset(low_time);
          if (!pwr_iso_req) await_recovery();
        end
        4'd8: begin
          low_cycles = data[15:0] == 16'd0 ? 1 : int'(data[15:0]);
          pulse_reg_reset(low_cycles);
          if (!pwr_iso_req) await_recovery();
        end
        4'd9: repeat (int'(data[15:0])) @(posedge reg_clk);
        default: fail_now($sformatf("vector %0d: unknown op %0d", index, op));
      endcase
    end
    $display("%t %s: %0d vectors played", $realtime, test_name, count);
  endtask

  // Measure the insert interval over the CREATE stream once the queue back-pressures.
  task automatic report_interval();
    int first;
    int last;
    int unstalled;
    int stalls;
    real interval;

    if (stream_times.size() < 4 * FifoDepth)
      fail_now($sformatf("the storm vectors hold no CREATE stream after their last idle vector (%0d writes)",
                         stream_times.size()));
    first = -1;
    foreach (stream_cycles[index]) begin
      if (stream_cycles[index] > 1) begin
        first = index;
        break;
      end
    end
    if (first < 0) begin
      report_error("reg_ack was never held low in the CREATE stream, so the queue did not back-pressure");
      return;
    end
    last = stream_times.size() - 1;
    if (last - first < 2 * FifoDepth) begin
      report_error($sformatf("only %0d writes after the queue filled", last - first));
      return;
    end

    // A run of FIFO-depth writes without a wait means that the FIFO drained.
    unstalled = 0;
    stalls = 0;
    for (int index = first + 1; index <= last; index++) begin
      if (stream_cycles[index] > 1) begin
        unstalled = 0;
        stalls += stream_cycles[index] - 1;
      end else begin
        unstalled++;
        if (unstalled == FifoDepth)
          report_error($sformatf("reg_ack not held low: %0d writes in a row accepted at once, up to stream write %0d",
                                 FifoDepth, index));
      end
    end

    interval = (stream_times[last] - stream_times[first]) / sched_period / real'(last - first);
    $display("%t %s: window of %0d writes from stream write %0d, %0d reg_clk cycles with reg_ack held low",
             $realtime, test_name, last - first + 1, first, stalls);
    $display("FIGURE storm_start_ns %0.1f", stream_times[first]);
    $display("FIGURE storm_end_ns %0.1f", stream_times[last]);
    $display("FIGURE insert_interval_cycles %0.2f", interval);
    if (interval > IntervalBound)
      report_error($sformatf("insert interval %0.2f sched_clk cycles, bound %0.1f", interval,
                             IntervalBound));
  endtask

  // build directed set-ups
  task automatic set_node(input int node, input logic [55:0] half0, input logic [55:0] half1);
    write_reg(AddrNodeSet, node_set_data(node, 0, half0));
    write_reg(AddrNodeSet, node_set_data(node, 1, half1));
  endtask

  task automatic create_task(input int task_id, input int task_priority, input int ready_queue,
                             input logic start_pending, input int pending_queue);
    write_reg(AddrCreate, create_data(task_id, task_priority, ready_queue, start_pending, pending_queue,
                                      context_of(task_id)));
  endtask

  // Give class 0 a root node over one ready queue, so that one ready task interrupts element 0.
  task automatic build_single_class(input int node, input int ready_queue);
    set_node(node, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, queue_child(ready_queue)),
             56'd0);
    write_reg(AddrNodeLink, node_link_data(node, 0, 0, 1'b1, 0));
    write_reg(AddrQueue, queue_data(ready_queue, KindReady, node, 0));
  endtask

  // Show that new commands are executed in order: a fresh class 0 interrupts element 0.
  task automatic prove_dispatch(input int node, input int ready_queue, input int task_id,
                                input int task_priority);
    int waited;
    build_single_class(node, ready_queue);
    create_task(task_id, task_priority, ready_queue, 1'b0, 0);
    wait_irq(0, waited);
    check_irq(32'h1, "after a new ready task");
    fetch_task(0, task_id, task_priority);
    settle(20);
    check_irq(32'h0, "after its FETCH");

    // Delete the task again, so that element 0 is idle for the next case.
    write_reg(AddrDelete, task_data(task_id));
    settle(20);
    check_reg(element_addr(0), 64'h0, 64'h1, "ELEMENT 0 after the DELETE of its task");
    check_reg(task_addr(task_id), 64'h0, 64'h7, "TASK state after DELETE");
  endtask

  // After a reset or power-off nothing created before it may exist, and nothing may replay.
  task automatic check_wiped(input int queues[$], input int tasks[$], input int lines[$]);
    irq_quiet = 1'b1;
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after reset");
    foreach (queues[index])
      check_reg(queue_addr(queues[index]), 64'd0, 64'h1, "QUEUE created bit after reset");
    foreach (tasks[index])
      check_reg(task_addr(tasks[index]), 64'd0, 64'h7, "TASK state after reset");
    foreach (lines[index])
      check_reg(binding_addr(lines[index]), 64'd0, 64'h100, "BINDING valid bit after reset");
    settle(200);
    check_reg(AddrSchedStatus, 64'h100, 64'h11F, "SCHED_STATUS after reset");
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after reset");
    check_reg(AddrPwrStatus, 64'h11, 64'h1F, "PWR_STATUS after reset");
    irq_quiet = 1'b0;
  endtask

  // Measure one signal from the acknowledging reg_clk edge to core_irq at the port.
  task automatic measure_signal(input int pending_queue, input int element, input int hops,
                                input int task_id, input int task_priority, inout int worst);
    longint ack_edge;
    longint edges;
    int excess;
    int waited;
    settle(40);
    check_irq(32'h0, "before a timed signal");
    write_reg(AddrSignal, signal_data(pending_queue));
    ack_edge = last_ack_sched_edge;
    wait_irq(element, waited);
    if (waited > IrqWaitLimit) return;
    edges = sched_edges - ack_edge;
    if ((core_irq & ~(32'd1 << element)) !== 32'd0)
      report_error($sformatf("core_irq 0x%08h, expected only element %0d", core_irq, element));
    excess = int'(edges) - 3 - hops;
    $display("%t %s: signal of pending queue %0d raised core_irq[%0d] after %0d sched_clk edges, %0d hops, excess %0d",
             $realtime, test_name, pending_queue, element, edges, hops, excess);
    if (excess > worst) worst = excess;
    fetch_task(element, task_id, task_priority);
    settle(20);
    check_irq(32'h0, "after the FETCH of a signalled task");
  endtask

  task automatic measure_latency();
    int worst = -1000;

    begin_step("clean block for the signal latency");
    @(negedge sched_clk);
    #(sched_period / 4.0);
    pulse_sched_reset(4 * sched_period);
    await_recovery();

    // link four fixed-priority levels of class 0 down to ready queue 10
    begin_step("scheduling tree for the signal latency");
    set_node(0, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, node_child(1)), 56'd0);
    set_node(1, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, node_child(2)), 56'd0);
    set_node(2, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, node_child(3)), 56'd0);
    set_node(3, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, queue_child(10)), 56'd0);
    write_reg(AddrNodeLink, node_link_data(0, 0, 0, 1'b1, 0));
    write_reg(AddrNodeLink, node_link_data(1, 0, 0, 1'b0, 0));
    write_reg(AddrNodeLink, node_link_data(2, 1, 0, 1'b0, 0));
    write_reg(AddrNodeLink, node_link_data(3, 2, 0, 1'b0, 0));
    write_reg(AddrQueue, queue_data(10, KindReady, 3, 0));

    // put one round-robin node of class 1 over ready queues 11 and 12
    set_node(4, node_payload(PolicyRoundRobin, 16'd0, 9'd0, 9'd0, queue_child(12), queue_child(11)),
             56'd0);
    write_reg(AddrNodeLink, node_link_data(4, 0, 0, 1'b1, 1));
    write_reg(AddrQueue, queue_data(11, KindReady, 4, 0));
    write_reg(AddrQueue, queue_data(12, KindReady, 4, 1));

    // Keep elements 0 and 1 in class 0, put 2 in class 1 and park the rest in class 3, which has no root.
    write_reg(AddrClass, class_data(2, 1));
    for (int element = 3; element < 32; element++) write_reg(AddrClass, class_data(element, 3));

    // park one waiting task in each pending queue
    for (int queue = 20; queue <= 26; queue++) write_reg(AddrQueue, queue_data(queue, KindPending, 0, 0));
    create_task(100, 200, 10, 1'b1, 20);
    create_task(101, 150, 10, 1'b1, 21);
    create_task(102, 120, 11, 1'b1, 22);
    create_task(105, 180, 10, 1'b1, 23);
    create_task(106, 130, 11, 1'b1, 24);
    create_task(107, 250, 10, 1'b1, 25);
    create_task(108, 140, 12, 1'b1, 26);
    settle(20);
    check_irq(32'h0, "after the latency set-up");

    begin_step("signals into empty ready queues");
    measure_signal(20, 0, 0, 100, 200, worst);
    measure_signal(21, 1, 0, 101, 150, worst);
    measure_signal(22, 2, 0, 102, 120, worst);

    // Queue tasks below every running priority, so that the next inserts take one hop.
    begin_step("signals that insert in front of a waiting task");
    create_task(103, 10, 10, 1'b0, 0);
    create_task(104, 5, 11, 1'b0, 0);
    settle(40);
    check_irq(32'h0, "with only low-priority tasks ready");
    measure_signal(23, 1, 1, 105, 180, worst);
    measure_signal(24, 2, 1, 106, 130, worst);
    measure_signal(25, 1, 1, 107, 250, worst);

    // The round-robin pointer sits on queue 11 now, so queue 12 is picked next.
    begin_step("signal through a round-robin node");
    measure_signal(26, 2, 0, 108, 140, worst);

    begin_step("state after the timed signals");
    check_reg(element_addr(0), element_value(1'b1, 100, 200, 1'b0, 0, 0), 64'h300F_FFFF,
              "ELEMENT 0");
    check_reg(element_addr(1), element_value(1'b1, 107, 250, 1'b0, 0, 0), 64'h300F_FFFF,
              "ELEMENT 1");
    check_reg(element_addr(2), element_value(1'b1, 108, 140, 1'b0, 0, 1), 64'h300F_FFFF,
              "ELEMENT 2");
    check_reg(queue_addr(10), queue_value(1'b1, KindReady, 3, 105, 103, 180), 64'h1FF_FFFF_FFFF,
              "QUEUE 10");
    check_reg(queue_addr(11), queue_value(1'b1, KindReady, 3, 106, 104, 130), 64'h1FF_FFFF_FFFF,
              "QUEUE 11");
    check_reg(task_addr(105), task_value(StateReady, 180, 10, 101, 1'b1, 10, 23, 18'd0),
              64'h0000_003F_FFFF_FFFF, "TASK 105");
    check_irq(32'h0, "at the end of the latency cases");

    $display("FIGURE signal_latency_excess_cycles %0d", worst);
    if (worst > LatencyExcessBound)
      report_error($sformatf("signal latency excess %0d cycles, bound %0d", worst,
                             LatencyExcessBound));
  endtask

  // run traffic with a reset in the middle
  logic traffic_write[$];
  logic [11:0] traffic_address[$];
  logic [63:0] traffic_data[$];
  logic [1:0] traffic_status[$];
  logic [63:0] traffic_read[$];
  realtime traffic_time[$];
  int traffic_done = 0;

  function automatic void add_traffic(logic write, logic [11:0] address, logic [63:0] data);
    traffic_write.push_back(write);
    traffic_address.push_back(address);
    traffic_data.push_back(data);
    traffic_status.push_back(2'd3);
    traffic_read.push_back(64'd0);
    traffic_time.push_back(0.0);
  endfunction

  // Queue creations interleaved with ID and QUEUE reads.
  function automatic void make_traffic(int first_queue, int count);
    traffic_write.delete();
    traffic_address.delete();
    traffic_data.delete();
    traffic_status.delete();
    traffic_read.delete();
    traffic_time.delete();
    for (int index = 0; index < count; index++) begin
      add_traffic(1'b1, AddrQueue, queue_data(first_queue + index, KindPending, 0, 0));
      if (index % 3 == 2) add_traffic(1'b0, AddrId, 64'd0);
      if (index % 4 == 3) add_traffic(1'b0, queue_addr(first_queue + index - 1), 64'd0);
    end
  endfunction

  task automatic run_traffic();
    logic [63:0] read_data;
    logic [1:0] status;
    int cycles;
    traffic_done = 0;
    foreach (traffic_write[index]) begin
      port_access(traffic_write[index], traffic_address[index], traffic_data[index], read_data,
                  status, cycles);
      traffic_status[index] = status;
      traffic_read[index] = read_data;
      traffic_time[index] = last_ack_time;
      traffic_done++;
    end
  endtask

  // Judge every access against the reset window, then read back which queues exist.
  task automatic check_traffic(input realtime fall_time, input realtime rise_time);
    bit recovered = 1'b0;
    bit created;
    string when;
    logic [63:0] value;
    int queue;

    foreach (traffic_write[index]) begin
      if (traffic_address[index] == AddrId) begin
        if (traffic_status[index] !== StatusOk || traffic_read[index][31:0] !== IdValue)
          report_error($sformatf("traffic access %0d: ID read status %0d data 0x%016h", index,
                                 traffic_status[index], traffic_read[index]));
      end else if (traffic_time[index] < fall_time) begin
        if (traffic_status[index] !== StatusOk)
          report_error($sformatf("traffic access %0d before the reset: status %0d", index,
                                 traffic_status[index]));
        if (!traffic_write[index] && traffic_read[index][0] !== 1'b1)
          report_error($sformatf("traffic access %0d: queue read before the reset shows it not created",
                                 index));
      end else if (traffic_time[index] < fall_time + RegPeriod) begin
        if (traffic_status[index] !== StatusOk && traffic_status[index] !== StatusOff)
          report_error($sformatf("traffic access %0d at the reset edge: status %0d", index,
                                 traffic_status[index]));
      end else if (traffic_time[index] <= rise_time || !recovered) begin
        if (traffic_status[index] === StatusOk && traffic_time[index] > rise_time) recovered = 1'b1;
        else if (traffic_status[index] !== StatusOff)
          report_error($sformatf("traffic access %0d in reset: status %0d, expected OFF", index,
                                 traffic_status[index]));
      end else if (traffic_status[index] !== StatusOk) begin
        report_error($sformatf("traffic access %0d after recovery: status %0d", index,
                               traffic_status[index]));
      end
    end

    foreach (traffic_write[index]) begin
      if (!traffic_write[index]) continue;
      queue = int'(traffic_data[index][7:0]);
      read_reg(queue_addr(queue), value);
      if (traffic_time[index] >= fall_time && traffic_time[index] < fall_time + RegPeriod) continue;
      created = traffic_status[index] === StatusOk && traffic_time[index] > rise_time;
      when = traffic_time[index] < fall_time ? "before the reset" : "after it";
      if (value[0] !== created)
        report_error($sformatf("queue %0d created bit %b after the reset, expected %b (write acknowledged %s)",
                               queue, value[0], created, when));
    end
  endtask

  // tests
  task automatic run_workload();
    string file_name = "tests/cases/storm_setup.hex";
    void'($value$plusargs("vectors=%s", file_name));
    begin_step("storm set-up and CREATE stream");
    play_vectors(file_name, 1'b1);
    report_interval();
    measure_latency();
  endtask

  task automatic run_vectors();
    string file_name;
    if (!$value$plusargs("vectors=%s", file_name)) fail_now("+vectors=FILE is missing");
    begin_step(file_name);
    play_vectors(file_name, 1'b0);
  endtask

  // hold the port outputs between reg_clk edges
  // Take them just after the requester's inputs settle at the falling edge and again 1 ps before the
  // rising edge, so that a sched_rst_n fall close to the edge is caught as well.
  logic hold_check_on = 1'b0;
  logic [66:0] port_settled;
  realtime last_reg_rise = 0.0;

  always @(posedge reg_clk) last_reg_rise = $realtime;

  always @(negedge reg_clk) begin
    #(0.01);
    port_settled = {reg_ack, reg_status, reg_rdata};
    #(RegPeriod / 2.0 - 0.011);
    if (hold_check_on && {reg_ack, reg_status, reg_rdata} !== port_settled)
      report_error($sformatf("port outputs moved between reg_clk edges: ack %b status %0d rdata 0x%016h, then ack %b status %0d rdata 0x%016h",
                             port_settled[66], port_settled[65:64], port_settled[63:0], reg_ack, reg_status,
                             reg_rdata));
  end

  // sched_rst_n at a chosen phase of reg_clk in mid-traffic
  localparam realtime TrialPhases [11] = '{0.005, 0.02, 0.35, 0.7, 1.05, 1.25, 1.45, 1.8, 2.15, 2.48, 2.495};
  localparam int TrialAtAlwaysOn = 13;
  localparam int TrialAtRead = 14;
  localparam int TrialAtWrite = 15;
  localparam int TrialLowCycles = 20;
  localparam int TrialAfterAccesses = 8;
  localparam int TrialRecoveryLimit = 400;

  logic trial_write [$];
  logic [11:0] trial_address [$];
  logic [63:0] trial_data [$];
  logic [1:0] trial_status [$];
  logic [63:0] trial_read [$];
  realtime trial_time [$];
  logic [8:0] binding_before [64];
  logic [8:0] binding_after [64];
  realtime trial_edge;
  realtime trial_rise;
  bit trial_fallen;
  bit trial_risen;
  bit trial_off;
  bit trial_served;
  bit trial_stop;
  bit trial_counting = 1'b0;
  int trial_started;
  int trial_done;
  int trial_acks;
  int trial_serial = 0;

  always @(posedge reg_sample)
    if (trial_counting && reg_ack === 1'b1) trial_acks++;

  function automatic int trial_queue(int line);
    return (3 * line + 7 * trial_serial + 1) % 256;
  endfunction

  // Number the edge of an acknowledge, edge 1 being the first rising edge of reg_clk after the fall.
  function automatic int trial_edge_number(realtime ack_time);
    if (!trial_fallen || ack_time < trial_edge - 0.001) return 0;
    return 1 + int'((ack_time - trial_edge) / RegPeriod);
  endfunction

  function automatic bit trial_served_answer(logic [11:0] address, logic [1:0] status, logic [63:0] data);
    if (address == AddrPwrStatus) return data[PwrReady] === 1'b1;
    return address > AddrIrqInflight && status === StatusOk;
  endfunction

  // Cycle through command writes, switched reads and always-on accesses until told to stop.
  // A run of five command writes follows the always-on write, so that one lands on each of edges 1 to 5.
  task automatic trial_traffic(input int first_line);
    logic write;
    logic [11:0] address;
    logic [63:0] data;
    logic [63:0] read_data;
    logic [1:0] status;
    int cycles;
    int slot;
    int line;
    int index = 0;
    while (!trial_stop) begin
      slot = index % 12;
      line = (first_line + 6 * (index / 12) + (slot >= 4 && slot <= 8 ? slot - 3 : slot == 10 ? 2 : 0)) % 64;
      write = 1'b0;
      data = 64'd0;
      case (slot)
        0, 4, 5, 6, 7, 8: begin
          write = 1'b1;
          address = AddrBind;
          data = bind_data(line, trial_queue(line), 1'b1);
        end
        1: address = AddrId;
        2, 10: address = binding_addr(line);
        3: begin
          write = 1'b1;
          address = AddrIrqEnable;
          data = {32'(trial_serial), 32'(index)};
        end
        9: address = AddrPwrStatus;
        default: address = AddrIrqEnable;
      endcase
      trial_started = index;
      port_access(write, address, data, read_data, status, cycles);
      trial_write.push_back(write);
      trial_address.push_back(address);
      trial_data.push_back(data);
      trial_status.push_back(status);
      trial_read.push_back(read_data);
      trial_time.push_back(last_ack_time);
      if (trial_edge_number(last_ack_time) >= 4 && address > AddrIrqInflight && status === StatusOff)
        trial_off = 1'b1;
      if (trial_off && trial_risen && last_ack_time > trial_rise && trial_served_answer(address, status, read_data))
        trial_served = 1'b1;
      trial_done++;
      index++;
    end
  endtask

  // Judge every answer of a trial against the sched_rst_n rule.
  // The domain counts as served again from the first served answer after the rise that follows an OFF.
  task automatic judge_trial();
    bit off = 1'b0;
    bit recovered = 1'b0;
    bit late;
    bit served;
    int edge_number;
    int line;
    logic [63:0] enable_value = 64'd0;
    logic [8:0] expected;
    string access;

    foreach (trial_time[index]) begin
      edge_number = trial_edge_number(trial_time[index]);
      late = trial_risen && trial_time[index] > trial_rise;
      served = trial_served_answer(trial_address[index], trial_status[index], trial_read[index]);
      if (!recovered && off && late && served) recovered = 1'b1;
      access = $sformatf("access %0d, %s 0x%03h acknowledged at edge %0d", index,
                         trial_write[index] ? "write" : "read", trial_address[index], edge_number);

      // always-on registers
      if (trial_address[index] <= AddrIrqInflight) begin
        if (trial_status[index] !== StatusOk)
          report_error($sformatf("%s: status %0d, expected OK", access, trial_status[index]));
        else if (trial_write[index])
          enable_value = trial_data[index];
        else if (trial_address[index] == AddrId && trial_read[index][31:0] !== IdValue)
          report_error($sformatf("%s: ID 0x%016h", access, trial_read[index]));
        else if (trial_address[index] == AddrIrqEnable && trial_read[index] !== enable_value)
          report_error($sformatf("%s: IRQ_ENABLE 0x%016h, expected 0x%016h", access, trial_read[index],
                                 enable_value));
        else if (trial_address[index] == AddrPwrStatus && edge_number != 3
                 && trial_read[index][PwrReady] !== (edge_number <= 2 || recovered))
          report_error($sformatf("%s: PWR_STATUS[0] %b", access, trial_read[index][PwrReady]));
        continue;
      end

      // switched accesses
      if (edge_number == 0 || (edge_number <= 2 && trial_write[index]) || (edge_number >= 4 && recovered)) begin
        if (trial_status[index] !== StatusOk)
          report_error($sformatf("%s: status %0d, expected OK", access, trial_status[index]));
      end else if (edge_number >= 4) begin
        if (trial_status[index] !== StatusOff)
          report_error($sformatf("%s: status %0d, expected OFF", access, trial_status[index]));
        off = 1'b1;
      end else if (trial_status[index] !== StatusOk && trial_status[index] !== StatusOff) begin
        report_error($sformatf("%s: status %0d, expected OK or OFF", access, trial_status[index]));
      end
      if (trial_status[index] !== StatusOk) continue;

      // follow the bindings on either side of the reset
      if (trial_write[index]) begin
        line = int'(trial_data[index][5:0]);
        if (edge_number <= 3) binding_before[line] = {1'b1, trial_data[index][15:8]};
        else binding_after[line] = {1'b1, trial_data[index][15:8]};
      end else begin
        line = int'(trial_address[index][5:0]);
        expected = edge_number <= 3 ? binding_before[line] : binding_after[line];
        if (trial_read[index][8] !== expected[8] || (expected[8] && trial_read[index][7:0] !== expected[7:0]))
          report_error($sformatf("%s: BINDING 0x%03h, expected 0x%03h", access, trial_read[index][8:0],
                                 expected));
      end
    end
    if (!off) report_error("no switched access answered OFF from edge 4 on");
  endtask

  task automatic sched_reset_trial(input int point, input realtime phase, input realtime low_time);
    string what;
    string where = "in an ID read";
    int queue = 160 + trial_serial % 64;
    int first_line = (11 * trial_serial) % 64;
    int cycles;
    int after;
    int first_after_rise;

    if (point == TrialAtWrite) where = "before a command write";
    if (point == TrialAtRead) where = "with a switched read outstanding";
    what = $sformatf("fall %0.3f ns after an edge %s, low %0.2f ns", phase, where, low_time);
    begin_step(what);
    trial_serial++;
    write_reg(AddrQueue, queue_data(queue, KindPending, 0, 0));
    write_reg(AddrIrqCtrl, 64'h1);
    foreach (binding_after[line]) begin
      binding_before[line] = binding_after[line];
      binding_after[line] = 9'd0;
    end
    trial_write.delete();
    trial_address.delete();
    trial_data.delete();
    trial_status.delete();
    trial_read.delete();
    trial_time.delete();
    trial_fallen = 1'b0;
    trial_risen = 1'b0;
    trial_off = 1'b0;
    trial_served = 1'b0;
    trial_stop = 1'b0;
    trial_started = -1;
    trial_done = 0;
    trial_acks = 0;
    trial_counting = 1'b1;

    fork
      trial_traffic(first_line);
      begin
        wait (trial_started == point);
        @(posedge reg_clk);
        if (point == TrialAtRead) @(posedge reg_clk);
        #(phase);
        trial_edge = last_reg_rise + RegPeriod;
        trial_fallen = 1'b1;
        sched_rst_n = 1'b0;
        #(low_time);
        sched_rst_n = 1'b1;
        trial_rise = $realtime;
        trial_risen = 1'b1;
        cycles = 0;
        while (!trial_served && cycles < TrialRecoveryLimit) begin
          @(posedge reg_clk);
          cycles++;
        end
        if (!trial_served)
          report_error($sformatf("no switched access served %0d reg_clk cycles after the rise",
                                 TrialRecoveryLimit));
        after = trial_done + TrialAfterAccesses;
        wait (trial_done >= after);
        trial_stop = 1'b1;
      end
    join
    trial_counting = 1'b0;

    if (trial_acks != trial_time.size())
      report_error($sformatf("%0d acknowledges for %0d accesses", trial_acks, trial_time.size()));
    judge_trial();
    first_after_rise = 0;
    foreach (trial_time[index])
      if (first_after_rise == 0 && trial_time[index] > trial_rise && trial_address[index] > AddrIrqInflight)
        first_after_rise = index;
    $display("%t %s: %0d accesses, first switched one after the rise at edge %0d with status %0d, served again %0d reg_clk cycles after the rise",
             $realtime, test_name, trial_time.size(), trial_edge_number(trial_time[first_after_rise]),
             trial_status[first_after_rise], cycles);

    // Nothing written before the reset may be left.
    foreach (binding_before[line])
      if (binding_before[line][8])
        check_reg(binding_addr(line), {55'd0, binding_after[line]}, binding_after[line][8] ? 64'h1FF : 64'h100,
                  $sformatf("BINDING %0d after the reset", line));
    check_reg(queue_addr(queue), 64'd0, 64'h1, "queue created before the reset");
    check_reg(AddrIrqCtrl, 64'd0, 64'h1, "IRQ_CTRL after the reset");
  endtask

  task automatic run_sched_reset();
    realtime normal_period;
    int polls;
    logic [63:0] value;
    logic [1:0] status;
    int cycles;
    bit read_done;
    int queues[$];
    int tasks[$];
    int lines[$];

    begin_step("always-on state before the reset");
    write_reg(AddrIrqEnable, 64'h00FF_0000_0000_F0F0);
    write_reg(AddrIrqCtrl, 64'h1);
    write_reg(AddrBind, bind_data(4, 20, 1'b1));

    // sweep the fall of sched_rst_n across a reg_clk period in mid-traffic
    hold_check_on = 1'b1;
    foreach (binding_after[line]) binding_after[line] = 9'd0;
    binding_after[4] = {1'b1, 8'd20};
    foreach (TrialPhases[index]) begin
      sched_reset_trial(TrialAtWrite, TrialPhases[index], TrialLowCycles * RegPeriod);
      sched_reset_trial(TrialAtRead, TrialPhases[index], TrialLowCycles * RegPeriod);
      sched_reset_trial(TrialAtAlwaysOn, TrialPhases[index], TrialLowCycles * RegPeriod);
    end

    // pulses of one reg_clk cycle and shorter
    sched_reset_trial(TrialAtWrite, 0.02, RegPeriod);
    sched_reset_trial(TrialAtRead, 2.48, RegPeriod);
    sched_reset_trial(TrialAtWrite, 2.48, 0.3);
    sched_reset_trial(TrialAtRead, 0.02, 0.3);
    check_reg(AddrError, 64'h0, 64'h1, "ERROR after the sched_rst_n sweep");

    // access the port in the first reg_clk cycle after the reset
    begin_step("access in the first cycle after sched_rst_n");
    @(negedge reg_clk);
    #(0.3);
    sched_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(0.1);
    sched_rst_n = 1'b1;
    check_access(1'b1, AddrQueue, queue_data(150, KindPending, 0, 0), StatusOff, 1,
                 "command write in the first cycle after sched_rst_n");
    check_access(1'b0, AddrId, 64'd0, StatusOk, 2, "ID read just after sched_rst_n");
    wait_ready();
    write_reg(AddrQueue, queue_data(151, KindPending, 0, 0));
    check_reg(queue_addr(150), 64'h0, 64'h1, "queue written while in reset");
    check_reg(queue_addr(151), 64'h3, 64'h3, "queue written after recovery");

    begin_step("switched read in the first cycle after sched_rst_n");
    @(negedge reg_clk);
    #(0.3);
    sched_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(2.45);
    sched_rst_n = 1'b1;
    check_access(1'b0, queue_addr(151), 64'd0, StatusOff, 2, "switched read in the first cycle after sched_rst_n");
    wait_ready();
    check_reg(queue_addr(151), 64'h0, 64'h1, "queue read as soon as the switched domain is ready");

    // hold a read outstanding across the reset
    begin_step("read outstanding at sched_rst_n");
    write_reg(AddrQueue, queue_data(120, KindPending, 0, 0));
    write_reg(AddrQueue, queue_data(121, KindReady, 127, 7));
    for (int index = 0; index < 16; index++) create_task(400 + index, 7, 121, 1'b1, 120);
    read_done = 1'b0;
    fork
      begin
        port_access(1'b0, task_addr(415), 64'd0, value, status, cycles);
        read_done = 1'b1;
      end
      begin
        repeat (2) @(posedge reg_clk);
        if (read_done) report_error("read answered before the reset, so the case was not exercised");
        #(0.6);
        pulse_sched_reset(10 * sched_period);
      end
    join
    if (status !== StatusOff)
      report_error($sformatf("read outstanding at sched_rst_n: status %0d, expected OFF", status));
    wait_ready();
    queues = '{120, 121};
    tasks = '{400, 407, 415};
    lines = '{4};
    check_wiped(queues, tasks, lines);

    // try one-cycle and shorter pulses
    begin_step("one-cycle sched_rst_n pulse");
    write_reg(AddrQueue, queue_data(122, KindPending, 0, 0));
    settle(10);
    @(negedge sched_clk);
    #(sched_period / 4.0);
    pulse_sched_reset(sched_period);
    await_recovery();
    check_reg(queue_addr(122), 64'h0, 64'h1, "queue after a one-cycle sched_rst_n pulse");

    begin_step("sched_rst_n pulse shorter than a clock cycle");
    write_reg(AddrQueue, queue_data(123, KindPending, 0, 0));
    settle(10);
    @(negedge sched_clk);
    #(sched_period / 4.0);
    pulse_sched_reset(0.3);
    await_recovery();
    check_reg(queue_addr(123), 64'h0, 64'h1, "queue after a short sched_rst_n pulse");

    // Slow sched_clk down, so that the sequencer stays in RELEASE long enough to be hit.
    begin_step("sched_rst_n while the sequencer releases the switched reset");
    normal_period = sched_period;
    sched_period = 40.0;
    write_reg(AddrQueue, queue_data(124, KindPending, 0, 0));
    settle(2);
    pulse_sched_reset(2 * sched_period);
    polls = 0;
    do begin
      read_reg(AddrPwrStatus, value);
      polls++;
      if (polls > ReadyLimit) fail_now("PWR_STATUS never showed RELEASE with a slow sched_clk");
    end while (value[PwrRelease] !== 1'b1);
    pulse_sched_reset(0.3);
    repeat (4) @(posedge reg_clk);
    check_reg(AddrPwrStatus, 64'h0, 64'h9, "PWR_STATUS after sched_rst_n in RELEASE");
    sched_period = normal_period;
    wait_ready();
    check_reg(queue_addr(124), 64'h0, 64'h1, "queue after sched_rst_n in RELEASE");

    begin_step("block works after the resets");
    prove_dispatch(0, 10, 500, 77);
    hold_check_on = 1'b0;
  endtask

  // watch the outputs across a short reg_rst_n pulse
  // From the fall of reg_rst_n to the end of the case, every output is checked 1 ps after it changes and
  // after each edge of reg_clk, so that a change between clock edges is seen as well.
  localparam int PulseCases = 16;
  localparam int PulseEdges [PulseCases] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3};
  localparam realtime PulseFall [PulseCases] = '{0.3, 1.0, 1.6, 0.1, 2.0, 0.3, 1.2, 2.2, 0.6, 0.4, 1.5, 2.3, 0.9,
                                                 0.6, 2.0, 1.4};
  localparam realtime PulseRise [PulseCases] = '{0.5, 1.8, 2.1, 2.4, 2.25, 0.2, 1.0, 0.4, 2.3, 0.3, 2.0, 0.1, 1.3,
                                                 0.6, 1.3, 2.2};
  localparam logic [63:0] PulseEnable = 64'h0000_0000_5A5A_0000;
  localparam int PulseAckEdge = 4;
  localparam int PulseAckLimit = 40;

  logic pulse_watch = 1'b0;
  bit pulse_released;
  bit pulse_iso_hold;
  logic pulse_iso_last;
  int pulse_edges;
  bit pulse_seen [6];

  always @(posedge reg_clk) if (pulse_watch && pulse_released) pulse_edges++;

  function automatic string pulse_when();
    if (!pulse_released) return "while reg_rst_n is low";
    if (pulse_edges == 0) return "after reg_rst_n rose, before the first rising edge of reg_clk";
    return $sformatf("after rising edge %0d of reg_clk since reg_rst_n rose", pulse_edges);
  endfunction

  // Report each kind of fault once a case, at the first time it is seen.
  function automatic void pulse_fault(int kind, string message);
    if (pulse_seen[kind]) return;
    pulse_seen[kind] = 1'b1;
    report_error(message);
  endfunction

  function automatic void pulse_check();
    if ($isunknown({reg_ack, pwr_iso_ack, pwr_wake_req, core_irq}))
      pulse_fault(0, $sformatf("unknown output %s: reg_ack %b, pwr_iso_ack %b, pwr_wake_req %b, core_irq %b",
                               pulse_when(), reg_ack, pwr_iso_ack, pwr_wake_req, core_irq));
    if (reg_ack !== 1'b0 && (!pulse_released || pulse_edges < 3))
      pulse_fault(1, $sformatf("reg_ack %b %s; it must stay low up to rising edge 3", reg_ack, pulse_when()));
    if (pwr_wake_req !== 1'b0)
      pulse_fault(2, $sformatf("pwr_wake_req %b %s, though the reset clears every line", pwr_wake_req,
                               pulse_when()));
    if (core_irq !== 32'd0)
      pulse_fault(3, $sformatf("core_irq 0x%08h %s, before the switched domain is ready", core_irq, pulse_when()));
    if (pulse_iso_hold && pwr_iso_ack !== 1'b1)
      pulse_fault(4, $sformatf("pwr_iso_ack %b %s, before the sequencer has probed the switched domain",
                               pwr_iso_ack, pulse_when()));
    if (!pulse_iso_hold && pwr_iso_ack !== pulse_iso_last) begin
      if (pwr_iso_ack !== 1'b0)
        pulse_fault(5, $sformatf("pwr_iso_ack rose again %s, after it had fallen", pulse_when()));
      pulse_iso_last = pwr_iso_ack;
    end
  endfunction

  always begin
    wait (pulse_watch);
    @(reg_ack or pwr_iso_ack or pwr_wake_req or core_irq or reg_rst_n or reg_clk);
    #(0.001);
    if (pulse_watch) pulse_check();
  end

  // A reg_rst_n pulse of any length is a full reset
  // Element 0 holds a promise and line 0 is pending and enabled. reg_rst_n falls fall_phase after a rising
  // edge of reg_clk and rises rise_phase after the last of the edges that it spans (after its fall if it spans
  // none). While it is low the requester raises a write of IRQ_ENABLE and holds it until acknowledged.
  task automatic reg_pulse_case(input int edges, input realtime fall_phase, input realtime rise_phase);
    realtime low_time;
    realtime request_delay;
    string spanned;
    int waited;
    int cycles;
    int ack_edge;
    logic [1:0] status;
    logic [63:0] value;
    logic [63:0] pending;
    logic [63:0] enable;
    logic [63:0] control;
    logic [63:0] inflight;
    int queues[$];
    int tasks[$];
    int lines[$];

    low_time = RegPeriod * edges + rise_phase - fall_phase;
    request_delay = edges == 0 ? low_time / 2.0 : (RegPeriod - fall_phase) / 2.0;
    spanned = edges == 1 ? "1 rising edge" : $sformatf("%0d rising edges", edges);
    begin_step($sformatf("reg_rst_n low for %0.2f ns across %s of reg_clk, falling %0.2f ns after one", low_time,
                         spanned, fall_phase));

    // a promise out and an enabled line pending
    build_single_class(0, 10);
    write_reg(AddrQueue, queue_data(30, KindPending, 0, 0));
    write_reg(AddrBind, bind_data(8, 30, 1'b1));
    create_task(600, 90, 10, 1'b0, 0);
    write_reg(AddrIrqEnable, 64'hF0F1);
    pulse_line(0, 1);
    wait_irq(0, waited);
    check_irq(32'h1, "before reg_rst_n");
    check_reg(AddrIrqPending, 64'h1, '1, "IRQ_PENDING before reg_rst_n");
    check_reg(AddrPwrStatus, 64'h01, 64'h27, "PWR_STATUS before reg_rst_n");

    // pulse reg_rst_n with the write raised while it is low
    @(posedge reg_clk);
    #(fall_phase);
    pulse_released = 1'b0;
    pulse_iso_hold = 1'b1;
    pulse_edges = 0;
    foreach (pulse_seen[kind]) pulse_seen[kind] = 1'b0;
    pulse_watch = 1'b1;
    reg_rst_n = 1'b0;
    fork
      begin
        #(request_delay);
        access_serial++;
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = AddrIrqEnable;
        reg_wdata = PulseEnable;
      end
      begin
        if (edges == 0) #(low_time);
        else begin
          repeat (edges) @(posedge reg_clk);
          #(rise_phase);
        end
        reg_rst_n = 1'b1;
        pulse_released = 1'b1;
      end
    join

    // The write completes at the first rising edge at which reg_ack is high.
    cycles = 0;
    do begin
      @(posedge reg_sample);
      cycles++;
      if (cycles > PulseAckLimit)
        fail_now($sformatf("write held across reg_rst_n not acknowledged in %0d reg_clk cycles", PulseAckLimit));
    end while (reg_ack !== 1'b1);
    ack_edge = pulse_released ? pulse_edges + 1 : 0;
    status = reg_status;
    value = reg_rdata;
    @(posedge reg_clk);
    if (ack_edge != PulseAckEdge || status !== StatusOk || value !== 64'd0)
      report_error($sformatf("write of IRQ_ENABLE held across reg_rst_n completed at rising edge %0d after the release with status %0d and reg_rdata 0x%016h, expected edge %0d with OK",
                             ack_edge, status, value, PulseAckEdge));

    // The sequencer probes the switched domain before it opens the clamps.
    port_access(1'b0, AddrPwrStatus, 64'd0, value, status, cycles);
    if (status !== StatusOk || value[PwrReady] !== 1'b0 || value[PwrIsoAck] !== 1'b1)
      report_error($sformatf("PWR_STATUS right after the held write: status %0d, 0x%02h, expected the switched domain not ready and pwr_iso_ack high",
                             status, value[7:0]));
    pulse_iso_last = pwr_iso_ack;
    pulse_iso_hold = 1'b0;
    cycles = 0;
    while (value[PwrReady] !== 1'b1) begin
      read_reg(AddrPwrStatus, value);
      cycles++;
      if (cycles > ReadyLimit) fail_now("switched domain not ready after a reg_rst_n pulse");
    end
    repeat (2) @(posedge reg_sample);
    if (pwr_iso_ack !== 1'b0) report_error("pwr_iso_ack high with the switched domain ready");

    // Only the held write may change an always-on register.
    read_reg(AddrIrqPending, pending);
    read_reg(AddrIrqEnable, enable);
    read_reg(AddrIrqCtrl, control);
    read_reg(AddrIrqInflight, inflight);
    if (pending !== 64'd0 || enable !== PulseEnable || control !== 64'd0 || inflight !== 64'd0)
      report_error($sformatf("after the pulse IRQ_PENDING 0x%016h, IRQ_ENABLE 0x%016h, IRQ_CTRL 0x%016h, IRQ_INFLIGHT 0x%016h; expected IRQ_ENABLE 0x%016h from the held write and the rest 0",
                             pending, enable, control, inflight, PulseEnable));
    queues = '{10, 30};
    tasks = '{600};
    lines = '{8};
    check_wiped(queues, tasks, lines);
    pulse_watch = 1'b0;
  endtask

  task automatic run_reg_reset();
    realtime fall_time;
    realtime rise_time;
    int waited;
    int queues[$];
    int tasks[$];
    int lines[$];

    begin_step("state before the reset");
    build_single_class(0, 10);
    write_reg(AddrQueue, queue_data(30, KindPending, 0, 0));
    create_task(600, 90, 10, 1'b0, 0);
    write_reg(AddrBind, bind_data(8, 30, 1'b1));
    wait_irq(0, waited);
    pulse_line(40, 1);
    write_reg(AddrIrqEnable, 64'h0000_00FF_0000_FF00);
    write_reg(AddrIrqCtrl, 64'h1);
    check_reg(AddrIrqPending, 64'h0000_0100_0000_0000, '1, "IRQ_PENDING before reg_rst_n");

    // pulse reg_rst_n alone in mid-traffic
    begin_step("reg_rst_n in mid-traffic");
    make_traffic(100, 32);
    fork
      run_traffic();
      begin
        wait (traffic_done == 10);
        @(negedge reg_clk);
        fall_time = $realtime;
        reg_rst_n = 1'b0;
        repeat (6) @(negedge reg_clk);
        if (pwr_iso_ack !== 1'b1) report_error("pwr_iso_ack low while reg_rst_n is low");
        if (core_irq !== 32'd0) report_error("core_irq not clamped while reg_rst_n is low");
        reg_rst_n = 1'b1;
        rise_time = $realtime;
      end
    join
    wait_ready();
    settle(20);
    check_traffic(fall_time, rise_time);
    check_reg(AddrIrqEnable, 64'h0, '1, "IRQ_ENABLE after reg_rst_n");
    check_reg(AddrIrqPending, 64'h0, '1, "IRQ_PENDING after reg_rst_n");
    check_reg(AddrIrqCtrl, 64'h0, '1, "IRQ_CTRL after reg_rst_n");
    check_reg(AddrIrqInflight, 64'h0, '1, "IRQ_INFLIGHT after reg_rst_n");
    queues = '{10, 30};
    tasks = '{600};
    lines = '{8};
    check_wiped(queues, tasks, lines);

    // access the port in the first reg_clk cycle after the reset
    begin_step("always-on read in the first cycle after reg_rst_n");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b1;
    check_reg(AddrId, {16'h0000, 8'd8, 4'd8, 4'd0, IdValue}, 64'h0000_FFF0_FFFF_FFFF, "ID after reg_rst_n");

    begin_step("command write in the first cycle after reg_rst_n");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #(0.1);
    reg_rst_n = 1'b1;
    write_reg(AddrQueue, queue_data(31, KindPending, 0, 0), StatusOff);
    wait_ready();
    check_reg(queue_addr(31), 64'h0, 64'h1, "queue written while the sequencer was in reset");

    // pulses across three rising edges of reg_clk and fewer, each at several phases
    for (int index = 0; index < PulseCases; index++)
      reg_pulse_case(PulseEdges[index], PulseFall[index], PulseRise[index]);

    begin_step("block works after the resets");
    prove_dispatch(1, 11, 601, 45);
  endtask

  // Power off with sched_clk stopped, then power on with sched_clk starting some time later.
  task automatic power_cycle(input realtime clock_delay);
    int running_cycles;
    int cycles;
    bit fell_stopped;

    set_isolation(1'b1, cycles);
    irq_quiet = 1'b1;
    sched_clock_on = 1'b0;
    repeat (10) @(posedge reg_clk);
    @(negedge reg_clk);
    pwr_iso_req = 1'b0;
    running_cycles = 0;
    fell_stopped = 1'b0;
    fork
      begin
        @(posedge reg_clk);
        #(clock_delay);
        sched_clock_on = 1'b1;
      end
      begin
        forever begin
          @(posedge reg_sample);
          if (sched_clock_on) running_cycles++;
          if (pwr_iso_ack !== 1'b1) begin
            if (!sched_clock_on) fell_stopped = 1'b1;
            break;
          end
          if (running_cycles > IsoAckFallLimit) break;
        end
      end
    join
    if (fell_stopped) report_error("pwr_iso_ack fell while sched_clk was stopped");
    if (running_cycles > IsoAckFallLimit)
      report_error($sformatf("pwr_iso_ack still high %0d reg_clk cycles after both clocks run",
                             IsoAckFallLimit));
    $display("%t %s: pwr_iso_ack fell %0d reg_clk cycles after sched_clk started", $realtime,
             test_name, running_cycles);
    if (pwr_iso_ack === 1'b1) wait (pwr_iso_ack === 1'b0);
  endtask

  // Issue commands, let them execute, power off and on, and look for any of them again.
  task automatic replay_case(input int commands);
    int cycles;
    int queues[$];
    int tasks[$];
    int lines[$];

    begin_step($sformatf("power-off after %0d commands", commands));
    for (int line = 0; line < commands - 8; line++) write_reg(AddrBind, bind_data(line, 100 + line, 1'b1));
    set_node(6, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, queue_child(41), queue_child(40)),
             56'd0);
    write_reg(AddrNodeLink, node_link_data(6, 0, 0, 1'b1, 0));
    write_reg(AddrQueue, queue_data(40, KindReady, 6, 0));
    create_task(300, 50, 40, 1'b0, 0);
    write_reg(AddrQueue, queue_data(41, KindReady, 6, 1));
    create_task(301, 60, 41, 1'b0, 0);
    write_reg(AddrBind, bind_data(63, 99, 1'b1));
    settle(40);
    check_irq(32'h1, "before the power-off");
    check_reg(binding_addr(0), 64'h164, 64'h1FF, "BINDING 0 before the power-off");

    set_isolation(1'b1, cycles);
    irq_quiet = 1'b1;
    repeat (8) @(posedge reg_clk);
    set_isolation(1'b0, cycles);
    wait_ready();
    queues = '{40, 41};
    tasks = '{300, 301};
    lines = '{0, commands - 9, 63};
    check_wiped(queues, tasks, lines);
    prove_dispatch(7, 42, 302, 33);
  endtask

  // draw the power-up timing
  int unsigned power_seed = 32'h2545_F491;

  // Draw numbers from a generator of the bench's own, so that +seed alone sets the timing.
  function automatic int power_draw(int range);
    power_seed ^= power_seed << 13;
    power_seed ^= power_seed >> 17;
    power_seed ^= power_seed << 5;
    return int'(power_seed % unsigned'(range));
  endfunction

  // drive sched_clk by hand
  // The generator finishes the cycle it is in, so wait one period before driving the clock by hand.
  task automatic stop_sched_clock();
    sched_clock_on = 1'b0;
    #(sched_period + 0.01);
  endtask

  task automatic sched_clock_edges(input int count);
    repeat (count) begin
      sched_clk = 1'b1;
      #(sched_period / 2.0);
      sched_clk = 1'b0;
      #(sched_period / 2.0);
    end
  endtask

  // The switched reset must stay held while sched_clk is stopped.
  task automatic expect_no_release(input realtime hold_time, input string what);
    logic [63:0] value;
    logic [1:0] status;
    int cycles;
    int polls = 0;
    realtime end_time = $realtime + hold_time;
    bit released = 1'b0;

    check_access(1'b1, AddrQueue, queue_data(90, KindPending, 0, 0), StatusOff, 1,
                 $sformatf("%s: command write", what));
    check_access(1'b0, queue_addr(90), 64'd0, StatusOff, 2, $sformatf("%s: switched read", what));
    while ($realtime < end_time && !released) begin
      port_access(1'b0, AddrPwrStatus, 64'd0, value, status, cycles);
      polls++;
      if (status !== StatusOk || value[PwrReady] !== 1'b0 || value[PwrRelease] !== 1'b0
          || pwr_iso_ack !== 1'b1) begin
        report_error($sformatf("switched reset released with sched_clk stopped: PWR_STATUS 0x%02h, status %0d, pwr_iso_ack %b at poll %0d",
                               value[7:0], status, pwr_iso_ack, polls));
        released = 1'b1;
      end
    end
    if (!released) begin
      check_access(1'b1, AddrQueue, queue_data(90, KindPending, 0, 0), StatusOff, 1,
                   $sformatf("%s: command write at the end", what));
      check_access(1'b0, queue_addr(90), 64'd0, StatusOff, 2, $sformatf("%s: switched read at the end", what));
    end
    $display("%t %s: %s, %0d PWR_STATUS polls over %0.0f ns", $realtime, test_name, what, polls, hold_time);
  endtask

  // Start sched_clk and see the switched domain come up and serve commands.
  task automatic expect_power_on(input int queue, input string what);
    sched_clock_on = 1'b1;
    wait_ready();
    write_reg(AddrQueue, queue_data(queue, KindPending, 0, 0));
    check_reg(queue_addr(queue), 64'h3, 64'h3, $sformatf("%s: queue created after power-on", what));
  endtask

  // Leave the probe chain at 1, 0, 1 (first stage, second stage, return flop) with sched_clk stopped.
  // Each hand-driven edge samples the probe, which is high in PROBE and low in ISOLATED.
  task automatic load_probe_chain();
    logic probe_bits [3] = '{1'b1, 1'b0, 1'b1};
    @(negedge reg_clk);
    pwr_iso_req = 1'b1;
    wait (pwr_iso_ack === 1'b1);
    irq_quiet = 1'b1;
    repeat (8) @(posedge sched_clk);
    stop_sched_clock();
    foreach (probe_bits[index]) begin
      @(negedge reg_clk);
      pwr_iso_req = !probe_bits[index];
      repeat (4) @(posedge reg_clk);
      @(negedge reg_clk);
      sched_clock_edges(1);
    end
    @(negedge reg_clk);
    pwr_iso_req = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // Power the block up with the loaded chain, give sched_clk a few edges, and hold it stopped.
  task automatic power_up_loaded(input int edges, input int queue);
    string what = $sformatf("power-up from a loaded probe chain, then %0d sched_clk edges", edges);
    begin_step(what);
    load_probe_chain();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    pwr_iso_req = 1'b0;
    reg_rst_n = 1'b1;
    repeat (12) @(posedge reg_clk);
    if (edges > 0) begin
      @(negedge reg_clk);
      sched_clock_edges(edges);
    end
    expect_no_release(2000.0, what);
    expect_power_on(queue, what);
  endtask

  // Power up with the switched registers as they come and sched_clk stopped after a few edges.
  task automatic start_cold();
    int seed = 1;
    int edges;
    realtime clock_delay;
    realtime clock_phase;

    void'($value$plusargs("seed=%d", seed));
    power_seed ^= 32'(seed) * 32'h9E37_79B9;
    edges = power_draw(3);
    clock_delay = 50.0 + real'(power_draw(1950));
    clock_phase = real'(power_draw(1250)) / 1000.0;
    begin_step($sformatf("power-up with %0d sched_clk edges, then stopped for %0.0f ns, seed %0d", edges,
                         clock_delay, seed));
    #1;
    reg_rst_n = 1'b0;
    #4;
    if (core_irq !== 32'd0)
      report_error($sformatf("core_irq %b with reg_rst_n low and no clock", core_irq));
    if (scan_out[7:1] !== 7'd0)
      report_error($sformatf("switched scan_out %b with reg_rst_n low and no clock", scan_out[7:1]));
    #(5.0 + RegPhase);
    reg_clock_on = 1'b1;
    repeat (8) @(posedge reg_clk);
    checks_on = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (12) @(posedge reg_clk);
    @(negedge reg_clk);
    sched_clock_edges(edges);
    expect_no_release(clock_delay, "cold power-up");
    #(clock_phase);
    begin_step("wait for the switched domain");
    sched_clock_on = 1'b1;
    wait_ready();
  endtask

  task automatic run_power();
    int cycles;
    int waited;
    logic [63:0] value;
    logic [1:0] status;
    bit read_done;
    int queues[$];
    int tasks[$];
    int lines[$];
    realtime clock_delays[4] = '{0.0, 20.0, 200.0, 1000.0};

    // convert interrupt lines
    begin_step("interrupt line conversion");
    build_single_class(0, 10);
    write_reg(AddrQueue, queue_data(30, KindPending, 0, 0));
    write_reg(AddrQueue, queue_data(13, KindReady, 5, 0));
    create_task(200, 90, 10, 1'b1, 30);
    write_reg(AddrBind, bind_data(9, 30, 1'b1));
    write_reg(AddrIrqEnable, (64'd1 << 9) | (64'd1 << 12));
    write_reg(AddrIrqCtrl, 64'h1);
    settle(20);
    check_reg(AddrPwrStatus, 64'h31, 64'h3F, "PWR_STATUS with conversion on");

    // A line without a binding is done at once and changes nothing.
    pulse_line(12, 1);
    settle(40);
    check_reg(AddrIrqPending, 64'h0, '1, "IRQ_PENDING after an unbound line");
    check_reg(AddrIrqInflight, 64'h0, '1, "IRQ_INFLIGHT after an unbound line");
    check_irq(32'h0, "after an unbound line");

    // Queue inserts on pending queue 30 ahead of the line, so that its signal waits.
    begin_step("interrupt line in flight at isolation");
    for (int index = 0; index < 16; index++) create_task(210 + index, 7, 13, 1'b1, 30);
    pulse_line(9, 1);
    check_reg(AddrIrqInflight, 64'd1 << 9, '1, "IRQ_INFLIGHT with the signal queued");
    check_reg(AddrIrqPending, 64'h0, '1, "IRQ_PENDING with the signal queued");
    set_isolation(1'b1, cycles);
    check_reg(AddrIrqPending, 64'd1 << 9, '1, "IRQ_PENDING after isolation");
    check_reg(AddrIrqInflight, 64'h0, '1, "IRQ_INFLIGHT after isolation");
    check_reg(AddrIrqCtrl, 64'h0, '1, "IRQ_CTRL after isolation");
    check_reg(AddrPwrStatus, 64'h06, 64'h27, "PWR_STATUS while isolated");
    if (pwr_wake_req !== 1'b1) report_error("pwr_wake_req low with line 9 pending and enabled");

    // access the port while isolated
    begin_step("port while isolated");
    check_access(1'b1, AddrQueue, queue_data(14, KindPending, 0, 0), StatusOff, 1,
                 "command write while isolated");
    check_access(1'b0, task_addr(200), 64'd0, StatusOff, 2, "switched read while isolated");
    check_access(1'b0, AddrId, 64'd0, StatusOk, 2, "ID read while isolated");
    write_reg(AddrIrqEnable, (64'd1 << 9) | (64'd1 << 12) | (64'd1 << 33));
    check_reg(AddrIrqEnable, (64'd1 << 9) | (64'd1 << 12) | (64'd1 << 33), '1,
              "IRQ_ENABLE while isolated");

    begin_step("wake request");
    write_reg(AddrIrqPending, 64'd1 << 9);
    repeat (2) @(posedge reg_sample);
    if (pwr_wake_req !== 1'b0) report_error("pwr_wake_req high with no line pending");
    pulse_line(40, 1);
    check_reg(AddrIrqPending, 64'd1 << 40, '1, "IRQ_PENDING after a disabled line");
    if (pwr_wake_req !== 1'b0) report_error("pwr_wake_req high for a line that is not enabled");
    pulse_line(9, 1);
    if (pwr_wake_req !== 1'b1) report_error("pwr_wake_req low after an enabled line while isolated");

    // power on with sched_clk starting late
    foreach (clock_delays[index]) begin
      begin_step($sformatf("power-on with sched_clk starting %0.0f ns after the clamps open",
                           clock_delays[index]));
      power_cycle(clock_delays[index]);
      wait_ready();
      check_reg(AddrIrqCtrl, 64'h0, '1, "IRQ_CTRL after power-on");
      check_reg(AddrIrqPending, (64'd1 << 9) | (64'd1 << 40), '1, "IRQ_PENDING after power-on");
      queues = '{10, 13, 30};
      tasks = '{200, 210, 225};
      lines = '{9};
      check_wiped(queues, tasks, lines);
      check_reg(AddrIrqPending, (64'd1 << 9) | (64'd1 << 40), '1,
                "IRQ_PENDING with conversion off");
    end

    // rebuild, then enable conversion
    begin_step("line captured while off signals the rebuilt handler");
    build_single_class(0, 10);
    write_reg(AddrQueue, queue_data(30, KindPending, 0, 0));
    create_task(200, 90, 10, 1'b1, 30);
    write_reg(AddrBind, bind_data(9, 30, 1'b1));
    settle(40);
    check_irq(32'h0, "before conversion is enabled");
    write_reg(AddrIrqCtrl, 64'h1);
    wait_irq(0, waited);
    fetch_task(0, 200, 90);
    settle(40);
    check_reg(AddrIrqPending, 64'd1 << 40, '1, "IRQ_PENDING after the conversion");
    check_reg(AddrIrqInflight, 64'h0, '1, "IRQ_INFLIGHT after the signal");
    check_irq(32'h0, "after the handler was fetched");

    // hold a read outstanding across isolation
    begin_step("read outstanding at isolation");
    for (int index = 0; index < 16; index++) create_task(230 + index, 7, 10, 1'b1, 30);
    read_done = 1'b0;
    fork
      begin
        port_access(1'b0, task_addr(245), 64'd0, value, status, cycles);
        read_done = 1'b1;
      end
      begin
        repeat (2) @(posedge reg_clk);
        if (read_done) report_error("read answered before isolation, so the case was not exercised");
        @(negedge reg_clk);
        pwr_iso_req = 1'b1;
      end
    join
    if (status !== StatusOff)
      report_error($sformatf("read outstanding at isolation: status %0d, expected OFF", status));
    wait (pwr_iso_ack === 1'b1);
    set_isolation(1'b0, cycles);
    wait_ready();
    queues = '{10, 30};
    tasks = '{230, 238, 245};
    check_wiped(queues, tasks, lines);

    // check the FIFO pointers after power-off and sched_rst_n
    replay_case(37);
    replay_case(27);

    begin_step("sched_rst_n with three commands queued");
    write_reg(AddrQueue, queue_data(43, KindPending, 0, 0));
    write_reg(AddrQueue, queue_data(44, KindPending, 0, 0));
    write_reg(AddrBind, bind_data(62, 43, 1'b1));
    #(0.3);
    pulse_sched_reset(4 * sched_period);
    irq_quiet = 1'b1;
    await_recovery();
    queues = '{43, 44};
    tasks.delete();
    lines = '{62};
    check_wiped(queues, tasks, lines);
    prove_dispatch(8, 45, 303, 21);

    // power up from a probe chain that looks like a finished probe
    power_up_loaded(0, 91);
    power_up_loaded(1, 92);
    power_up_loaded(2, 93);
    check_stale_probe();
  endtask

  task automatic run_review();
    logic [63:0] value;
    logic [1:0] status;
    int cycles;
    int total;
    int waited;
    int queues[$];
    int tasks[$];
    int lines[$];

    // count cycles per back-to-back write
    begin_step("back-to-back command writes");
    settle(20);
    total = 0;
    for (int line = 0; line < 24; line++) begin
      port_access(1'b1, AddrBind, bind_data(line, line + 1, 1'b1), value, status, cycles);
      if (status !== StatusOk) report_error($sformatf("BIND write %0d: status %0d", line, status));
      total += cycles;
    end
    $display("FIGURE port_cycles_per_write %0.2f", real'(total) / 24.0);
    if (total != 24)
      report_error($sformatf("24 back-to-back writes took %0d reg_clk cycles, expected one each",
                             total));
    settle(20);
    check_reg(binding_addr(23), 64'h118, 64'h1FF, "BINDING of the last write");

    // check acknowledge timing and status
    begin_step("acknowledge timing");
    check_access(1'b1, AddrIrqEnable, 64'hA5A5_0000_FFFF_1234, StatusOk, 1, "always-on write");
    check_access(1'b0, AddrId, 64'd0, StatusOk, 2, "always-on read");
    check_reg(AddrIrqEnable, 64'hA5A5_0000_FFFF_1234, '1, "IRQ_ENABLE read back");
    check_access(1'b1, AddrId, 64'h1, StatusErr, 1, "write of ID");
    check_access(1'b1, AddrPwrStatus, 64'h1, StatusErr, 1, "write of PWR_STATUS");
    check_access(1'b1, AddrIrqInflight, 64'h1, StatusErr, 1, "write of IRQ_INFLIGHT");
    check_access(1'b1, 12'h006, 64'h1, StatusErr, 1, "write of an unmapped address");
    check_access(1'b0, 12'h006, 64'd0, StatusErr, 2, "read of an unmapped address");
    check_access(1'b0, 12'h03F, 64'd0, StatusErr, 2, "read of an unmapped address");
    check_access(1'b0, AddrCreate, 64'd0, StatusErr, 2, "read of a command register");
    check_access(1'b0, AddrClass, 64'd0, StatusErr, 2, "read of a command register");
    check_access(1'b1, AddrSchedStatus, 64'h1, StatusErr, 1, "write of SCHED_STATUS");
    check_access(1'b1, task_addr(5), 64'h1, StatusErr, 1, "write of a TASK register");
    check_access(1'b1, 12'h04C, 64'h1, StatusErr, 1, "write of an unlisted command address");
    check_reg(AddrId, {16'h0000, 8'd8, 4'd8, 4'd0, IdValue}, 64'h0000_FFF0_FFFF_FFFF, "ID");
    read_reg(AddrId, value);
    if (value[35:32] < 4'd4 || value[35:32] > 4'd6)
      report_error($sformatf("ID reports %0d walks", value[35:32]));
    check_reg(AddrPwrStatus, 64'h11, 64'h3F, "PWR_STATUS when ready");

    // check always-on register fields
    begin_step("always-on registers");
    write_reg(AddrIrqCtrl, 64'hFFFF_FFFF_FFFF_FFFE);
    check_reg(AddrIrqCtrl, 64'h0, '1, "IRQ_CTRL ignores bits above 0");
    write_reg(AddrIrqEnable, 64'h0);
    pulse_line(3, 1);
    pulse_line(63, 2);
    check_reg(AddrIrqPending, (64'd1 << 63) | (64'd1 << 3), '1, "IRQ_PENDING after two lines");
    write_reg(AddrIrqPending, 64'd1 << 3);
    check_reg(AddrIrqPending, 64'd1 << 63, '1, "IRQ_PENDING after clearing line 3");
    write_reg(AddrIrqPending, 64'd1 << 63);
    check_reg(AddrIrqPending, 64'h0, '1, "IRQ_PENDING after clearing line 63");
    if (pwr_wake_req !== 1'b0) report_error("pwr_wake_req high while not isolated");

    // isolate with a promise outstanding
    begin_step("isolation at the ports");
    build_single_class(0, 10);
    create_task(700, 64, 10, 1'b0, 0);
    wait_irq(0, waited);
    set_isolation(1'b1, cycles);
    check_irq(32'h0, "while isolated with a promise");
    check_access(1'b1, AddrSignal, signal_data(1), StatusOff, 1, "command write while isolated");
    check_access(1'b0, AddrSchedStatus, 64'd0, StatusOff, 2, "switched read while isolated");
    check_access(1'b0, 12'h006, 64'd0, StatusErr, 2, "unmapped read while isolated");
    check_access(1'b0, AddrPwrStatus, 64'd0, StatusOk, 2, "PWR_STATUS read while isolated");
    write_reg(AddrIrqEnable, 64'd1 << 17);
    pulse_line(17, 1);
    repeat (2) @(posedge reg_sample);
    if (pwr_wake_req !== 1'b1) report_error("pwr_wake_req low with an enabled line while isolated");
    set_isolation(1'b0, cycles);
    repeat (2) @(posedge reg_sample);
    if (pwr_wake_req !== 1'b0) report_error("pwr_wake_req high after power-on");
    wait_ready();
    queues = '{10};
    tasks = '{700};
    lines = '{0};
    check_wiped(queues, tasks, lines);

    // reset with the ports in use
    begin_step("sched_rst_n at the ports");
    @(negedge reg_clk);
    sched_rst_n = 1'b0;
    repeat (2) @(posedge reg_sample);
    check_access(1'b1, AddrSignal, signal_data(1), StatusOff, 1, "command write in sched_rst_n");
    check_access(1'b0, AddrId, 64'd0, StatusOk, 2, "ID read in sched_rst_n");
    check_reg(AddrPwrStatus, 64'h4, 64'h5, "PWR_STATUS in sched_rst_n");
    @(negedge reg_clk);
    sched_rst_n = 1'b1;
    wait_ready();

    begin_step("reg_rst_n at the ports");
    write_reg(AddrIrqEnable, 64'h1234);
    fork
      pulse_reg_reset(3);
      begin
        logic [63:0] read_data;
        logic [1:0] read_status;
        int read_cycles;
        @(posedge reg_clk);
        port_access(1'b0, AddrIrqEnable, 64'd0, read_data, read_status, read_cycles);
        if (read_status !== StatusOk || read_data !== 64'h0)
          report_error($sformatf("IRQ_ENABLE read across reg_rst_n: status %0d data 0x%016h",
                                 read_status, read_data));
      end
    join
    wait_ready();
    prove_dispatch(2, 12, 701, 99);
    check_link_behind_insert();
    check_signal_after_empty_fetch();
    check_error_saturation();
  endtask

  // model the scheduling tree
  logic [8:0] tree_child [128][8];
  logic [3:0] tree_weight [128][8];
  logic [1:0] tree_policy [128];
  int tree_pointer [128];
  int tree_credit [128];
  bit node_linked [128];
  int node_parent [128];
  int node_slot [128];
  bit queue_linked [256];
  int queue_parent [256];
  int queue_slot [256];
  int queue_count [256];
  int class_root [4];
  int path_node [4];
  int path_slot [4];
  int path_depth;

  function automatic void clear_tree();
    foreach (tree_child[node]) begin
      for (int slot = 0; slot < 8; slot++) begin
        tree_child[node][slot] = 9'd0;
        tree_weight[node][slot] = 4'd0;
      end
      tree_policy[node] = PolicyFixed;
      tree_pointer[node] = 7;
      tree_credit[node] = 15;
      node_linked[node] = 1'b0;
    end
    foreach (queue_count[queue]) begin
      queue_linked[queue] = 1'b0;
      queue_count[queue] = 0;
    end
    foreach (class_root[class_id]) class_root[class_id] = -1;
  endfunction

  // count a child only in its own slot
  function automatic bit slot_eligible(int node, int slot, int depth);
    logic [8:0] child = tree_child[node][slot];
    int number = int'(child[7:0]);
    if (child[8])
      return queue_linked[number] && queue_parent[number] == node && queue_slot[number] == slot
             && queue_count[number] > 0;
    if (depth >= 3) return 1'b0;
    return node_linked[number] && node_parent[number] == node && node_slot[number] == slot
           && node_eligible(number, depth + 1);
  endfunction

  function automatic bit node_eligible(int node, int depth);
    for (int slot = 0; slot < 8; slot++)
      if (slot_eligible(node, slot, depth)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int pick_slot(int node, int depth);
    bit eligible [8];
    int pointer = tree_pointer[node];
    int weight = tree_weight[node][pointer] == 4'd0 ? 1 : int'(tree_weight[node][pointer]);
    for (int slot = 0; slot < 8; slot++) eligible[slot] = slot_eligible(node, slot, depth);
    if (tree_policy[node] == PolicyRoundRobin || tree_policy[node] == PolicyWeighted) begin
      if (tree_policy[node] == PolicyWeighted && eligible[pointer] && tree_credit[node] < weight)
        return pointer;
      for (int step = 1; step <= 8; step++)
        if (eligible[(pointer + step) % 8]) return (pointer + step) % 8;
      return -1;
    end
    for (int slot = 0; slot < 8; slot++)
      if (eligible[slot]) return slot;
    return -1;
  endfunction

  // walk a class to its candidate queue
  function automatic int class_candidate(int class_id);
    int node = class_root[class_id];
    int slot;
    path_depth = 0;
    if (node < 0 || !node_eligible(node, 0)) return -1;
    for (int depth = 0; depth < 4; depth++) begin
      slot = pick_slot(node, depth);
      path_node[depth] = node;
      path_slot[depth] = slot;
      path_depth = depth + 1;
      if (tree_child[node][slot][8]) return int'(tree_child[node][slot][7:0]);
      node = int'(tree_child[node][slot][6:0]);
    end
    return -1;
  endfunction

  function automatic void commit_path();
    int node;
    for (int depth = 0; depth < path_depth; depth++) begin
      node = path_node[depth];
      if (path_slot[depth] != tree_pointer[node]) tree_credit[node] = 1;
      else if (tree_credit[node] < 15) tree_credit[node]++;
      tree_pointer[node] = path_slot[depth];
    end
  endfunction

  // drive the tree commands and the model together
  task automatic tree_node_set(input int node);
    logic [55:0] half [2];
    for (int index = 0; index < 2; index++) begin
      half[index] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        half[index][9 * slot +: 9] = tree_child[node][4 * index + slot];
        half[index][36 + 4 * slot +: 4] = tree_weight[node][4 * index + slot];
      end
    end
    half[0][53:52] = tree_policy[node];
    set_node(node, half[0], half[1]);
  endtask

  task automatic tree_node_link(input int node, input int parent, input int slot, input bit root,
                                input int class_id);
    write_reg(AddrNodeLink, node_link_data(node, parent, slot, root, class_id));
    tree_pointer[node] = 7;
    tree_credit[node] = 15;
    foreach (class_root[index])
      if (class_root[index] == node) class_root[index] = -1;
    node_linked[node] = !root;
    node_parent[node] = parent;
    node_slot[node] = slot;
    if (root) class_root[class_id] = node;
  endtask

  task automatic tree_queue(input int queue, input int parent, input int slot);
    write_reg(AddrQueue, queue_data(queue, KindReady, parent, slot));
    queue_linked[queue] = 1'b1;
    queue_parent[queue] = parent;
    queue_slot[queue] = slot;
  endtask

  // lay out a chain as node, slot, kind and number
  // The lowest eligible slot of every node holds more than one task, so that its pointer decides the order.
  localparam int ChainSlots [12][4] = '{
    '{0, 1, 0, 1}, '{0, 3, 1, 0}, '{0, 6, 1, 1},
    '{1, 0, 1, 2}, '{1, 4, 0, 2}, '{1, 7, 1, 3},
    '{2, 2, 0, 3}, '{2, 5, 1, 4},
    '{3, 1, 1, 5}, '{3, 3, 1, 6}, '{3, 6, 1, 7},
    '{-1, 0, 0, 0}
  };
  localparam int ChainTasks = 9;

  // build, fill and fetch one chain
  task automatic tree_chain(input int chain, input bit second_pass);
    int class_id = chain % 4;
    int base = (second_pass ? 512 : 0) + 16 * chain;
    int nodes [4];
    int queues [8];
    int picks [ChainTasks];
    int node;
    int element;
    int waited;

    for (int index = 0; index < 4; index++)
      nodes[index] = second_pass ? 4 * chain + 3 - index : 4 * chain + index;
    for (int index = 0; index < 8; index++)
      queues[index] = second_pass ? 8 * ((chain + 13) % 32) + 7 - index : 8 * chain + index;
    foreach (nodes[index]) begin
      node = nodes[index];
      for (int slot = 0; slot < 8; slot++) begin
        tree_child[node][slot] = queue_child((node * 8 + slot * 5) % 256);
        tree_weight[node][slot] = 4'((node + slot) % 3 + 1);
      end
      tree_policy[node] = second_pass ? PolicyWeighted : PolicyRoundRobin;
    end
    for (int row = 0; ChainSlots[row][0] >= 0; row++) begin
      node = nodes[ChainSlots[row][0]];
      tree_child[node][ChainSlots[row][1]] = ChainSlots[row][2] == 0
          ? node_child(nodes[ChainSlots[row][3]]) : queue_child(queues[ChainSlots[row][3]]);
    end

    // The second pass links every child before its parent's slot names it.
    if (!second_pass) begin
      foreach (nodes[index]) tree_node_set(nodes[index]);
      tree_node_link(nodes[0], 0, 0, 1'b1, class_id);
    end
    for (int row = 0; ChainSlots[row][0] >= 0; row++) begin
      if (ChainSlots[row][2] == 0 && !second_pass)
        tree_node_link(nodes[ChainSlots[row][3]], nodes[ChainSlots[row][0]], ChainSlots[row][1], 1'b0, 0);
      else if (ChainSlots[row][2] == 1)
        tree_queue(queues[ChainSlots[row][3]], nodes[ChainSlots[row][0]], ChainSlots[row][1]);
    end
    if (second_pass) begin
      for (int index = 3; index >= 0; index--) begin
        tree_node_set(nodes[index]);
        if (index == 0) tree_node_link(nodes[0], 0, 0, 1'b1, class_id);
        for (int row = 0; ChainSlots[row][0] >= 0; row++)
          if (ChainSlots[row][2] == 0 && ChainSlots[row][3] == index)
            tree_node_link(nodes[index], nodes[ChainSlots[row][0]], ChainSlots[row][1], 1'b0, 0);
      end
    end

    // Earlier picks get higher priorities, so that no later pick preempts a running task.
    foreach (queues[index]) queue_count[queues[index]] = 1;
    queue_count[queues[5]] = 2;
    foreach (picks[index]) begin
      picks[index] = class_candidate(class_id);
      if (picks[index] < 0) fail_now($sformatf("chain %0d: the model has no candidate for pick %0d", chain, index));
      queue_count[picks[index]]--;
      commit_path();
    end
    for (int index = ChainTasks - 1; index >= 0; index--)
      create_task(base + index, 200 - 12 * index, picks[index], 1'b0, 0);
    settle(20);

    // Each pick after the eighth waits for a DELETE to free an element.
    for (int index = 0; index < ChainTasks; index++) begin
      element = 8 * class_id + index % 8;
      if (index >= 8) write_reg(AddrDelete, task_data(base + index - 8));
      wait_irq(element, waited);
      check_irq(32'd1 << element, $sformatf("chain %0d before pick %0d", chain, index));
      fetch_task(element, base + index, 200 - 12 * index);
    end
    settle(20);
    check_irq(32'd0, $sformatf("chain %0d after every task was fetched", chain));
    for (int index = ChainTasks - 8; index < ChainTasks; index++) write_reg(AddrDelete, task_data(base + index));
  endtask

  // lose the candidate of a promise
  task automatic lost_candidate(input int class_id, input int root, input int queue, input int task_id);
    int element = 8 * class_id;
    int waited;

    begin_step($sformatf("class %0d loses its candidate before the FETCH", class_id));
    create_task(task_id, 90, queue, 1'b0, 0);
    wait_irq(element, waited);
    write_reg(AddrSuspend, task_data(task_id));
    settle(20);
    check_irq(32'd1 << element, "after the promised task was suspended");
    check_reg(fetch_addr(element), 64'd0, 64'h1, "FETCH with the promised task suspended");
    check_irq(32'd0, "after a FETCH that found no candidate");
    check_reg(element_addr(element), 64'd0, 64'h0008_0001, "ELEMENT after a FETCH that found no candidate");
    write_reg(AddrResume, task_data(task_id));
    wait_irq(element, waited);
    fetch_task(element, task_id, 90);
    write_reg(AddrDelete, task_data(task_id));

    // Name another queue in the slot, so that the class has no candidate while the task stays ready.
    create_task(task_id, 90, queue, 1'b0, 0);
    wait_irq(element, waited);
    tree_child[root][6] = queue_child((queue + 1) % 256);
    tree_node_set(root);
    settle(20);
    check_reg(fetch_addr(element), 64'd0, 64'h1, "FETCH with the candidate's queue out of the tree");
    check_irq(32'd0, "after a FETCH whose class had no candidate");
    check_reg(task_addr(task_id), task_value(StateReady, 90, queue, 0, 1'b0, queue, 0, 18'd0),
              64'h0000_003F_E007_FFFF, "TASK left in a queue out of the tree");
    tree_child[root][6] = queue_child(queue);
    tree_node_set(root);
    wait_irq(element, waited);
    fetch_task(element, task_id, 90);
    write_reg(AddrDelete, task_data(task_id));
    settle(20);
    check_irq(32'd0, "after the candidate was fetched");
  endtask

  // A node child numbered 128 or more names no node
  // Node 41 sits in slot 0 of node 40, the root of class 0, over ready queue 42. Slot 0 of node 40 is then
  // written to name node 169, which is node 41 plus 128, so node 40 loses its only eligible child. Task 11
  // waits behind task 10, so that queue 42 stays full whichever task a FETCH takes.
  task automatic check_node_child_range();
    logic [63:0] value;
    int waited;

    begin_step("clean block for a node child numbered 128 or more");
    @(negedge sched_clk);
    #(sched_period / 4.0);
    pulse_sched_reset(4 * sched_period);
    await_recovery();
    clear_tree();

    begin_step("class 0 with node 41 in slot 0 of node 40 over ready queue 42");
    for (int element = 1; element < 32; element++) write_reg(AddrClass, class_data(element, 3));
    for (int slot = 0; slot < 8; slot++) begin
      tree_child[40][slot] = queue_child(255);
      tree_child[41][slot] = queue_child(255);
    end
    tree_child[40][0] = node_child(41);
    tree_child[41][0] = queue_child(42);
    tree_node_set(40);
    tree_node_set(41);
    tree_node_link(40, 0, 0, 1'b1, 0);
    tree_node_link(41, 40, 0, 1'b0, 0);
    tree_queue(42, 41, 0);
    create_task(10, 5, 42, 1'b0, 0);
    wait_irq(0, waited);
    create_task(11, 4, 42, 1'b0, 0);
    queue_count[42] = 2;
    settle(20);
    check_irq(32'h1, "with tasks 10 and 11 ready below node 41");

    begin_step("slot 0 of node 40 names node 169");
    tree_child[40][0] = 9'h0A9;
    write_reg(AddrNodeSet, node_set_data(40, 0, node_payload(PolicyFixed, 16'd0, tree_child[40][3], tree_child[40][2],
                                                             tree_child[40][1], tree_child[40][0])));
    settle(20);
    read_reg(fetch_addr(0), value);
    settle(20);
    @(negedge reg_clk);
    if (value[0] !== 1'b0 || core_irq !== 32'h0)
      report_error($sformatf("FETCH of element 0 read 0x%016h (task %0d), then core_irq 0x%08h: node 169 names no node, so class 0 has no candidate and the FETCH returns valid 0 and clears the promise",
                             value, value[10:1], core_irq));
    tree_node_link(40, 0, 0, 1'b1, 0);
    settle(20);
    check_reg(AddrError, 64'd0, '1, "ERROR after a NODE_LINK of node 40, which node 41 no longer makes eligible");

    // Delete the tasks and return the elements to their classes.
    write_reg(AddrDelete, task_data(10));
    write_reg(AddrDelete, task_data(11));
    queue_count[42] = 0;
    for (int element = 1; element < 32; element++) write_reg(AddrClass, class_data(element, element / 8));
    settle(20);
  endtask

  task automatic run_tree();
    clear_tree();
    begin_step("four classes of eight elements");
    for (int element = 8; element < 32; element++) write_reg(AddrClass, class_data(element, element / 8));

    begin_step("every node and queue, children linked after their parents");
    for (int chain = 0; chain < 32; chain++) tree_chain(chain, 1'b0);
    begin_step("every node and queue again, parents written after their children");
    for (int chain = 0; chain < 32; chain++) tree_chain(chain, 1'b1);
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after the node and queue sweep");

    for (int class_id = 0; class_id < 4; class_id++)
      lost_candidate(class_id, 4 * (28 + class_id) + 3, 8 * ((28 + class_id + 13) % 32) + 6, 1020 + class_id);
    check_node_child_range();
    check_reg(AddrError, 64'd0, 64'h1, "ERROR at the end");
  endtask

  // bind and signal every line
  task automatic run_lines();
    logic [63:0] value;
    logic [1:0] status;
    int cycles;
    int total;

    begin_step("every line bound to a pending queue of its own");
    write_reg(AddrQueue, queue_data(200, KindReady, 127, 0));
    for (int line = 0; line < 64; line++) begin
      write_reg(AddrQueue, queue_data(128 + line, KindPending, 0, 0));
      create_task(300 + line, 10 + line, 200, 1'b1, 128 + line);
      write_reg(AddrBind, bind_data(line, 128 + line, 1'b1));
    end
    write_reg(AddrIrqEnable, '1);
    write_reg(AddrIrqCtrl, 64'h1);
    settle(200);
    check_reg(AddrIrqPending, 64'd0, '1, "IRQ_PENDING with every line enabled and none raised");
    check_reg(AddrIrqInflight, 64'd0, '1, "IRQ_INFLIGHT with every line enabled and none raised");
    check_reg(queue_addr(200), queue_value(1'b1, KindReady, 0, 0, 0, 0), 64'h1FFF,
              "ready queue before any line rose");

    // signal each line in turn
    begin_step("each line signals its own queue");
    for (int line = 0; line < 64; line++) begin
      pulse_line(line, 1);
      settle(20);
      check_reg(queue_addr(200), queue_value(1'b1, KindReady, line + 1, 300 + line, 300, 10 + line),
                64'h1FF_FFFF_FFFF, $sformatf("ready queue after line %0d", line));
      check_reg(AddrIrqPending, 64'd0, '1, $sformatf("IRQ_PENDING after line %0d", line));
      check_reg(AddrIrqInflight, 64'd0, '1, $sformatf("IRQ_INFLIGHT after line %0d", line));
    end
    check_reg(task_addr(363), task_value(StateReady, 73, 200, 362, 1'b1, 200, 191, 18'd0),
              64'h0000_3FFF_FFFF_FFFF, "TASK of line 63");
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after the line sweep");

    // A conversion holds off exactly one port write, so back-to-back writes lose one cycle.
    begin_step("a line conversion in a stream of port writes");
    settle(20);
    total = 0;
    fork
      for (int line = 40; line < 64; line++) begin
        port_access(1'b1, AddrBind, bind_data(line, 128 + line, 1'b1), value, status, cycles);
        if (status !== StatusOk) report_error($sformatf("BIND write %0d: status %0d", line, status));
        total += cycles;
      end
      pulse_line(5, 1);
    join
    if (total != 25)
      report_error($sformatf("24 back-to-back writes with one line conversion took %0d reg_clk cycles, expected 25",
                             total));
    settle(20);
    check_reg(AddrIrqPending, 64'd0, '1, "IRQ_PENDING after the conversion in the stream");
    check_reg(AddrIrqInflight, 64'd0, '1, "IRQ_INFLIGHT after the conversion in the stream");

    // bind a line to a missing queue
    begin_step("line bound to a queue that does not exist");
    write_reg(AddrBind, bind_data(7, 250, 1'b1));
    pulse_line(7, 1);
    settle(20);
    check_reg(AddrError, {32'd250, 16'd1, 5'd0, 6'h08, 4'd2, 1'b1}, '1, "ERROR after the line of a missing queue");
    check_reg(AddrIrqInflight, 64'd0, '1, "IRQ_INFLIGHT after the line of a missing queue");
    check_reg(AddrError, 64'd0, 64'h1, "ERROR at the end");
  endtask

  // model the ready lists
  localparam int ListQueues = 20;
  localparam int ListBusyQueues = 12;
  localparam int ListFirstQueue = 60;
  localparam int ListTasks = 900;
  localparam int ListBatches = 8;
  localparam int ListBatchOps = 150;
  localparam int ListCachePriorities [6] = '{249, 201, 151, 101, 51, 11};
  localparam int ListPriorities [16] = '{1, 3, 3, 5, 7, 7, 9, 11, 100, 101, 101, 103, 251, 253, 255, 255};

  // The lists are fixed arrays with a length each, because changes made through a function to one
  // queue of an array of queues are lost in Verilator.
  int list_order [ListQueues][ListTasks];
  int list_length [ListQueues];
  int list_priority [ListTasks];
  int list_queue [ListTasks];
  int list_suspended [$];
  int list_free [$];
  int unsigned list_seed = 32'h1234_5678;

  // Draw numbers from a generator of the bench's own, so that a reseeded simulator draws the same.
  function automatic int list_draw(int range);
    list_seed ^= list_seed << 13;
    list_seed ^= list_seed >> 17;
    list_seed ^= list_seed << 5;
    return int'(list_seed % unsigned'(range));
  endfunction

  // insert behind equal priorities
  function automatic void list_insert(int index, int task_id);
    int position = 0;
    while (position < list_length[index]
           && list_priority[list_order[index][position]] >= list_priority[task_id])
      position++;
    for (int later = list_length[index]; later > position; later--)
      list_order[index][later] = list_order[index][later - 1];
    list_order[index][position] = task_id;
    list_length[index]++;
  endfunction

  function automatic void list_delete(int index, int position);
    for (int later = position; later + 1 < list_length[index]; later++)
      list_order[index][later] = list_order[index][later + 1];
    list_length[index]--;
  endfunction

  task automatic list_create(input int index);
    int pick = list_draw(list_free.size());
    int task_id = list_free[pick];
    list_free.delete(pick);
    list_priority[task_id] = ListPriorities[list_draw(16)];
    list_queue[task_id] = index;
    create_task(task_id, list_priority[task_id], ListFirstQueue + index, 1'b0, 0);
    list_insert(index, task_id);
  endtask

  task automatic list_create_at(input int index, input int task_priority);
    int task_id = list_free[0];
    list_free.delete(0);
    list_priority[task_id] = task_priority;
    list_queue[task_id] = index;
    create_task(task_id, task_priority, ListFirstQueue + index, 1'b0, 0);
    list_insert(index, task_id);
  endtask

  // land a new task at a position
  task automatic list_land(input int index, input int position);
    int length = list_length[index];
    int highest = position == 0 ? 255 : list_priority[list_order[index][position - 1]];
    int lowest = position < length ? list_priority[list_order[index][position]] + 1 : 0;
    if (position > length || lowest > highest) begin
      highest = list_priority[list_order[index][length - 1]];
      lowest = 0;
    end
    list_create_at(index, lowest + list_draw(highest - lowest + 1));
  endtask

  task automatic list_suspend_at(input int index, input int position);
    int task_id = list_order[index][position];
    write_reg(AddrSuspend, task_data(task_id));
    list_delete(index, position);
    list_suspended.push_back(task_id);
  endtask

  // post one list command
  task automatic list_command(input int index, input int length);
    int choice = list_draw(100);
    int position;
    int task_id;
    int size = list_length[index];

    if (list_free.size() > 0 && (size < 2 || (choice < 45 && size < 2 * length))) begin
      list_create(index);
    end else if (choice < 70 && size > 0) begin
      position = list_draw(size);
      task_id = list_order[index][position];
      write_reg(AddrSuspend, task_data(task_id));
      list_delete(index, position);
      list_suspended.push_back(task_id);
    end else if (choice < 85 && list_suspended.size() > 0) begin
      position = list_draw(list_suspended.size());
      task_id = list_suspended[position];
      list_suspended.delete(position);
      write_reg(AddrResume, task_data(task_id));
      list_insert(list_queue[task_id], task_id);
    end else if (size > 0) begin
      position = list_draw(size);
      task_id = list_order[index][position];
      write_reg(AddrDelete, task_data(task_id));
      list_delete(index, position);
      list_free.push_back(task_id);
    end else begin
      list_create(index);
    end
  endtask

  task automatic check_list_queues(input string when);
    int size;
    int head;
    int tail;
    for (int index = 0; index < ListQueues; index++) begin
      size = list_length[index];
      head = size > 0 ? list_order[index][0] : 0;
      tail = size > 0 ? list_order[index][size - 1] : 0;
      check_reg(queue_addr(ListFirstQueue + index),
                queue_value(1'b1, KindReady, size, head, tail, size > 0 ? list_priority[head] : 0),
                size > 0 ? 64'h1FF_FFFF_FFFF : 64'h1FFF, $sformatf("QUEUE %0d %s", ListFirstQueue + index, when));
    end
  endtask

  task automatic check_list_tasks();
    int task_id;
    int size;
    for (int index = 0; index < ListQueues; index++) begin
      size = list_length[index];
      for (int position = 0; position < size; position++) begin
        task_id = list_order[index][position];
        check_reg(task_addr(task_id),
                  task_value(StateReady, list_priority[task_id], ListFirstQueue + index,
                             position + 1 < size ? list_order[index][position + 1] : 0, position + 1 < size,
                             ListFirstQueue + index, 0, 18'(context_of(task_id))),
                  position + 1 < size ? '1 : 64'hFFFF_FFFF_E007_FFFF,
                  $sformatf("TASK %0d at position %0d of queue %0d", task_id, position, ListFirstQueue + index));
      end
    end
    foreach (list_suspended[index]) begin
      task_id = list_suspended[index];
      check_reg(task_addr(task_id),
                task_value(StateSuspended, list_priority[task_id], 0, 0, 1'b0, ListFirstQueue + list_queue[task_id],
                           0, 18'(context_of(task_id))),
                64'hFFFF_FFFF_C000_07FF, $sformatf("suspended TASK %0d", task_id));
    end
  endtask

  // post list commands back to back
  task automatic run_lists();
    int index;
    int length;

    begin_step("ready queues out of every class");
    for (int queue = 0; queue < ListQueues; queue++)
      write_reg(AddrQueue, queue_data(ListFirstQueue + queue, KindReady, 126, queue % 8));
    for (int task_id = 0; task_id < ListTasks; task_id++) list_free.push_back(task_id);
    foreach (list_length[queue]) list_length[queue] = 0;

    // land near the heads of cached queues
    begin_step("inserts and removals near the heads of cached queues");
    for (index = ListBusyQueues; index < ListQueues; index++)
      foreach (ListCachePriorities[position]) list_create_at(index, ListCachePriorities[position]);
    for (int round = 0; round < 30; round++) begin
      for (index = ListBusyQueues; index < ListQueues; index++) begin
        if (round % 6 == 5) list_suspend_at(index, list_draw(5));
        else list_land(index, list_draw(5));
      end
      if (round % 6 == 5)
        while (list_suspended.size() > 0) begin
          write_reg(AddrResume, task_data(list_suspended[0]));
          list_insert(list_queue[list_suspended[0]], list_suspended[0]);
          list_suspended.delete(0);
        end
    end
    check_list_queues("after the inserts near the heads");

    // Ten queues share eight ways, so that valid ways are replaced and soon hit again.
    begin_step("inserts into more queues than the link cache holds");
    for (int command = 0; command < 300; command++) begin
      index = list_draw(10);
      list_land(index, list_draw(list_length[index] + 1));
    end
    check_list_queues("after the inserts into ten queues");

    // Each batch works on six of the queues, so that the link cache keeps them, and now and then
    // touches another one, so that ways are replaced while walks hold others.
    for (int batch = 0; batch < ListBatches; batch++) begin
      begin_step($sformatf("list batch %0d", batch));
      length = batch < 2 ? 12 : 24;
      for (int command = 0; command < ListBatchOps; command++) begin
        if (command % 10 == 9) index = list_draw(ListBusyQueues);
        else index = (3 * batch + command % 6) % ListBusyQueues;
        list_command(index, length);
        if (command % 50 == 25)
          write_reg(AddrQueue, queue_data(ListFirstQueue + 20 + 3 * batch + command / 50, KindReady, 125, command / 50));
      end
      check_list_queues($sformatf("after batch %0d", batch));
    end

    begin_step("every task on the lists");
    check_list_tasks();
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after the list commands");
    for (int queue = ListFirstQueue + 20; queue < ListFirstQueue + 20 + 3 * ListBatches; queue++)
      check_reg(queue_addr(queue), queue_value(1'b1, KindReady, 0, 0, 0, 0), 64'h1FFF,
                $sformatf("QUEUE %0d created during the list commands", queue));

    // create a queue again after a SUSPEND
    begin_step("queue created again right after its last task left");
    write_reg(AddrQueue, queue_data(ListFirstQueue + 50, KindReady, 125, 5));
    create_task(ListTasks, 50, ListFirstQueue + 50, 1'b0, 0);
    write_reg(AddrSuspend, task_data(ListTasks));
    write_reg(AddrQueue, queue_data(ListFirstQueue + 50, KindReady, 125, 5));
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after a QUEUE that followed a SUSPEND");
    write_reg(AddrResume, task_data(ListTasks));
    check_reg(queue_addr(ListFirstQueue + 50), queue_value(1'b1, KindReady, 1, ListTasks, ListTasks, 50),
              64'h1FF_FFFF_FFFF, "QUEUE after the RESUME into the queue created again");
    check_link_cache();
    check_cache_ways();
  endtask

  // create a ready queue again as pending
  task automatic run_requeue();
    begin_step("ready queue in the slot of a root");
    build_single_class(0, 10);
    write_reg(AddrQueue, queue_data(11, KindReady, 0, 1));
    settle(20);

    begin_step("the same queue created again as a pending queue");
    write_reg(AddrQueue, queue_data(10, KindPending, 0, 0));
    create_task(5, 90, 11, 1'b1, 10);
    set_node(0, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, queue_child(10)), 56'd0);
    settle(40);
    check_irq(32'd0, "with a task waiting in a queue that was a ready queue");
    check_reg(task_addr(5), 64'(StateWaiting), 64'h7, "TASK waiting in a queue that was a ready queue");
    check_reg(element_addr(0), 64'd0, 64'h0008_0001, "ELEMENT 0 with only a waiting task");
    check_reg(AddrError, 64'd0, 64'h1, "ERROR at the end");
  endtask

  // model one list for the link cache cases
  localparam int CacheFillQueue = 120;
  localparam int CacheTailQueue = 121;
  localparam int CacheHeadQueue = 122;
  localparam int CacheBatch = 8;

  int cache_order[$];
  int cache_priority[$];

  task automatic cache_create(input int queue, input int task_id, input int task_priority);
    int position = 0;
    create_task(task_id, task_priority, queue, 1'b0, 0);
    while (position < cache_order.size() && cache_priority[position] >= task_priority) position++;
    cache_order.insert(position, task_id);
    cache_priority.insert(position, task_priority);
  endtask

  task automatic check_cache_list(input int queue, input string when);
    int size = cache_order.size();
    for (int position = 0; position < size; position++)
      check_reg(task_addr(cache_order[position]),
                task_value(StateReady, cache_priority[position], queue,
                           position + 1 < size ? cache_order[position + 1] : 0, position + 1 < size, queue, 0,
                           18'(context_of(cache_order[position]))),
                position + 1 < size ? '1 : 64'hFFFF_FFFF_E007_FFFF,
                $sformatf("TASK %0d at position %0d of queue %0d %s", cache_order[position], position, queue, when));
    check_reg(queue_addr(queue), queue_value(1'b1, KindReady, size, cache_order[0], cache_order[size - 1],
                                             cache_priority[0]),
              64'h1FF_FFFF_FFFF, $sformatf("QUEUE %0d %s", queue, when));
  endtask

  // Time a batch of inserts into one queue, from the first acknowledge to that of a read behind them.
  task automatic time_inserts(input int queue, input int first_task, input int priorities[$],
                              output longint cycles);
    logic [63:0] value;
    longint start = 0;
    settle(20);
    foreach (priorities[index]) begin
      cache_create(queue, first_task + index, priorities[index]);
      if (index == 0) start = last_ack_sched_edge;
    end
    read_reg(queue_addr(queue), value);
    cycles = last_ack_sched_edge - start;
  endtask

  task automatic check_link_cache();
    int priorities[$];
    int slots;
    longint head_cycles;
    longint tail_cycles;

    // Remove the head, which drops the queue's way, so that the next insert fills the way hop by hop.
    begin_step("inserts into link cache entries filled by a walk");
    write_reg(AddrQueue, queue_data(CacheFillQueue, KindReady, 124, 0));
    cache_order.delete();
    cache_priority.delete();
    for (int index = 0; index < 8; index++) cache_create(CacheFillQueue, 901 + index, 200 - 20 * index);
    write_reg(AddrSuspend, task_data(901));
    cache_order.delete(0);
    cache_priority.delete(0);
    cache_create(CacheFillQueue, 909, 50);
    check_cache_list(CacheFillQueue, "after the walk that filled the way");
    cache_create(CacheFillQueue, 910, 150);
    cache_create(CacheFillQueue, 911, 130);
    cache_create(CacheFillQueue, 912, 170);
    check_cache_list(CacheFillQueue, "after inserts that land among the filled entries");
    write_reg(AddrResume, task_data(901));
    cache_order.push_front(901);
    cache_priority.push_front(200);
    check_cache_list(CacheFillQueue, "after the RESUME of the head");

    // The model counts two link slots for a head insert, which never uses the cache. A tail insert
    // behind n tasks reads the n - 4 entries that the cache does not hold and writes two, so the
    // model counts n - 2 slots, against n + 2 with no cache way.
    begin_step("link bank slots of tail inserts behind the cached entries");
    write_reg(AddrQueue, queue_data(CacheHeadQueue, KindReady, 124, 1));
    cache_order.delete();
    cache_priority.delete();
    cache_create(CacheHeadQueue, 940, 5);
    priorities.delete();
    for (int index = 0; index < CacheBatch; index++) priorities.push_back(10 + 10 * index);
    time_inserts(CacheHeadQueue, 941, priorities, head_cycles);
    check_cache_list(CacheHeadQueue, "after the head inserts");

    write_reg(AddrQueue, queue_data(CacheTailQueue, KindReady, 124, 2));
    cache_order.delete();
    cache_priority.delete();
    for (int index = 0; index < 16; index++) cache_create(CacheTailQueue, 950 + index, 250 - 10 * index);
    priorities.delete();
    slots = 0;
    for (int index = 0; index < CacheBatch; index++) begin
      priorities.push_back(90 - 10 * index);
      slots += (16 + index - 2) - 2;
    end
    time_inserts(CacheTailQueue, 966, priorities, tail_cycles);
    check_cache_list(CacheTailQueue, "after the tail inserts");
    $display("%t %s: %0d tail inserts took %0d sched_clk cycles more than %0d head inserts, model %0d link slots more",
             $realtime, test_name, CacheBatch, tail_cycles - head_cycles, CacheBatch, slots);
    if (tail_cycles - head_cycles > longint'(slots + CacheBatch))
      report_error($sformatf("tail inserts took %0d sched_clk cycles more than head inserts, bound %0d",
                             tail_cycles - head_cycles, slots + CacheBatch));

    // Nine queues of four tasks each evict the oldest way, so that a way is allocated again with entries
    // of another queue in it.
    begin_step("link cache ways allocated again after an eviction");
    for (int queue = 0; queue < 9; queue++) begin
      write_reg(AddrQueue, queue_data(123 + queue, KindReady, 124, 3));
      for (int index = 0; index < 4; index++)
        create_task(974 + 4 * queue + index, 200 - 50 * index, 123 + queue, 1'b0, 0);
    end
    for (int queue = 0; queue < 9; queue++) begin
      cache_order.delete();
      cache_priority.delete();
      for (int index = 0; index < 4; index++) begin
        cache_order.push_back(974 + 4 * queue + index);
        cache_priority.push_back(200 - 50 * index);
      end
      check_cache_list(123 + queue, "after the evictions");
    end
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after the link cache cases");
  endtask

  // Eight queues walked in turn stay in the eight ways of the link cache, so that every tail insert
  // skips the four cached reads. The bound is that of the tail inserts above: the model's link slots
  // with the cache (specification, The hop loop) and a cycle an insert.
  localparam int WayHeadQueue = 199;
  localparam int WayFirstQueue = 200;
  localparam int WayLength = 12;

  task automatic check_cache_ways();
    int priorities[$];
    int slots;
    int queue;
    int first_task;
    longint head_cycles;
    longint tail_cycles;

    begin_step("clean block for the link cache ways");
    @(negedge sched_clk);
    #(sched_period / 4.0);
    pulse_sched_reset(4 * sched_period);
    await_recovery();

    begin_step("link bank slots of head inserts after a reset");
    write_reg(AddrQueue, queue_data(WayHeadQueue, KindReady, 124, 0));
    cache_order.delete();
    cache_priority.delete();
    cache_create(WayHeadQueue, 0, 5);
    priorities.delete();
    for (int index = 0; index < CacheBatch; index++) priorities.push_back(10 + 10 * index);
    time_inserts(WayHeadQueue, 1, priorities, head_cycles);
    check_cache_list(WayHeadQueue, "after the head inserts");

    // fill eight queues, each last walked at a position past the cached entries
    begin_step("eight queues for the eight link cache ways");
    for (int offset = 0; offset < 8; offset++) begin
      queue = WayFirstQueue + offset;
      write_reg(AddrQueue, queue_data(queue, KindReady, 124, offset));
      for (int index = 0; index < WayLength; index++)
        create_task(100 + 32 * offset + index, 250 - 10 * index, queue, 1'b0, 0);
    end

    // time a batch of tail inserts into each queue in the order of their last walks
    for (int offset = 0; offset < 8; offset++) begin
      queue = WayFirstQueue + offset;
      first_task = 100 + 32 * offset;
      begin_step($sformatf("tail inserts into queue %0d, one of eight cached queues", queue));
      cache_order.delete();
      cache_priority.delete();
      for (int index = 0; index < WayLength; index++) begin
        cache_order.push_back(first_task + index);
        cache_priority.push_back(250 - 10 * index);
      end
      priorities.delete();
      slots = 0;
      for (int index = 0; index < CacheBatch; index++) begin
        priorities.push_back(130 - 10 * index);
        slots += (WayLength + index - 2) - 2;
      end
      time_inserts(queue, first_task + WayLength, priorities, tail_cycles);
      check_cache_list(queue, "after the tail inserts");
      $display("%t %s: %0d tail inserts into queue %0d took %0d sched_clk cycles more than %0d head inserts, model %0d link slots more",
               $realtime, test_name, CacheBatch, queue, tail_cycles - head_cycles, CacheBatch, slots);
      if (tail_cycles - head_cycles > longint'(slots + CacheBatch))
        report_error($sformatf("tail inserts into queue %0d took %0d sched_clk cycles more than head inserts, bound %0d",
                               queue, tail_cycles - head_cycles, slots + CacheBatch));
    end
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after the inserts into eight cached queues");
  endtask

  // Issue a NODE_LINK right behind an insert that makes the node eligible.
  task automatic check_link_behind_insert();
    logic [63:0] link;
    int waited;

    begin_step("NODE_LINK behind an insert into its subtree");
    write_reg(AddrClass, class_data(16, 2));
    set_node(20, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, node_child(21)), 56'd0);
    set_node(21, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, queue_child(140)), 56'd0);
    write_reg(AddrNodeLink, node_link_data(20, 0, 0, 1'b1, 2));
    write_reg(AddrQueue, queue_data(140, KindReady, 21, 0));
    settle(20);
    check_reg(AddrError, 64'd0, 64'h1, "ERROR before the NODE_LINK");

    // The ready task makes node 21 eligible in command order, so the link must fail.
    link = node_link_data(21, 20, 0, 1'b0, 0);
    create_task(720, 60, 140, 1'b0, 0);
    write_reg(AddrNodeLink, link);
    settle(20);
    check_reg(AddrError, {link[31:0], 16'd1, 5'd0, 6'h05, 4'd3, 1'b1}, '1, "ERROR after the NODE_LINK behind the insert");
    check_irq(32'h0, "with the node left out of the tree");
    check_reg(element_addr(16), element_value(1'b0, 0, 0, 1'b0, 0, 2), 64'h3FFF_FFFF, "ELEMENT 16 with no candidate");

    // Empty the queue, link the node and insert again.
    write_reg(AddrDelete, task_data(720));
    write_reg(AddrNodeLink, link);
    create_task(721, 70, 140, 1'b0, 0);
    wait_irq(16, waited);
    check_irq(32'h1 << 16, "after the insert below the linked node");
    fetch_task(16, 721, 70);
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after the link of an empty subtree");
    write_reg(AddrDelete, task_data(721));
    settle(20);
  endtask

  // Leave element 24 a promise while the only ready task of its class sits five node levels down, so
  // that its FETCH finds no candidate after a walk of four node reads. A SIGNAL written right behind
  // the FETCH enters a block with no operation left, so the latency bound holds for it.
  task automatic check_signal_after_empty_fetch();
    logic [63:0] value;
    longint ack_edge;
    int excess;
    int waited;

    begin_step("promise whose class keeps a task only below four node levels");

    // chain five node levels in class 1
    set_node(30, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, node_child(31)), 56'd0);
    set_node(31, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, node_child(32)), 56'd0);
    set_node(32, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, node_child(33)), 56'd0);
    set_node(33, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, node_child(34), queue_child(150)), 56'd0);
    set_node(34, node_payload(PolicyFixed, 16'd0, 9'd0, 9'd0, 9'd0, queue_child(151)), 56'd0);
    write_reg(AddrNodeLink, node_link_data(30, 0, 0, 1'b1, 1));
    write_reg(AddrNodeLink, node_link_data(31, 30, 0, 1'b0, 1));
    write_reg(AddrNodeLink, node_link_data(32, 31, 0, 1'b0, 1));
    write_reg(AddrNodeLink, node_link_data(33, 32, 0, 1'b0, 1));
    write_reg(AddrNodeLink, node_link_data(34, 33, 1, 1'b0, 1));
    write_reg(AddrQueue, queue_data(150, KindReady, 33, 0));
    write_reg(AddrQueue, queue_data(151, KindReady, 34, 0));
    write_reg(AddrQueue, queue_data(152, KindPending, 0, 0));
    write_reg(AddrClass, class_data(24, 1));

    // promise the fourth-level task, then suspend it
    create_task(730, 80, 151, 1'b0, 0);
    create_task(731, 60, 12, 1'b1, 152);
    create_task(732, 90, 150, 1'b0, 0);
    wait_irq(24, waited);
    write_reg(AddrSuspend, task_data(732));
    settle(20);
    check_irq(32'd1 << 24, "with the promised task suspended");
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after the five-level chain");

    // time a signal into class 0 from the write right behind the FETCH
    begin_step("signal written right behind a FETCH that found no candidate");
    read_reg(fetch_addr(24), value);
    if (value[0] !== 1'b0) report_error($sformatf("FETCH of element 24 read 0x%016h, expected valid 0", value));
    write_reg(AddrSignal, signal_data(152));
    ack_edge = last_ack_sched_edge;
    wait_irq(0, waited);
    if (waited > IrqWaitLimit) return;
    excess = int'(sched_edges - ack_edge) - 3;
    $display("%t %s: signal behind the FETCH raised core_irq[0] after %0d sched_clk edges, 0 hops, excess %0d",
             $realtime, test_name, sched_edges - ack_edge, excess);
    if (excess > LatencyExcessBound)
      report_error($sformatf("signal latency excess %0d cycles behind a FETCH with no candidate, bound %0d",
                             excess, LatencyExcessBound));
    if (core_irq !== 32'h1)
      report_error($sformatf("core_irq 0x%08h after the signal, expected only element 0", core_irq));
    fetch_task(0, 731, 60);

    // clear the tasks and return element 24
    write_reg(AddrDelete, task_data(731));
    write_reg(AddrDelete, task_data(730));
    write_reg(AddrDelete, task_data(732));
    write_reg(AddrClass, class_data(24, 0));
    settle(20);
    check_irq(32'h0, "after the tasks of the five-level chain were deleted");
    check_reg(AddrError, 64'd0, 64'h1, "ERROR after the signal behind the FETCH");
  endtask

  // Saturate the ERROR count with real failing commands, because the bench has no access to the counter.
  task automatic check_error_saturation();
    localparam int Failures = 65537;
    logic [63:0] first;

    begin_step("ERROR count saturates at 0xFFFF");
    settle(20);
    check_reg(AddrError, 64'd0, '1, "ERROR before the failing commands");
    first = task_data(777);
    write_reg(AddrSuspend, first);
    for (int index = 1; index < Failures; index++) begin
      write_reg(AddrPriority, {48'd0, 8'(index), 3'd0, 5'd31});
      if (index % 16384 == 0) $display("%t %s: %0d failing commands", $realtime, test_name, index + 1);
    end
    settle(20);
    check_reg(AddrError, {first[31:0], 16'hFFFF, 5'd0, 6'h01, 4'd1, 1'b1}, '1,
              $sformatf("ERROR after %0d failing commands", Failures));
    check_reg(AddrError, 64'd0, '1, "ERROR read again");
    write_reg(AddrPriority, {48'd0, 8'd9, 3'd0, 5'd30});
    write_reg(AddrSuspend, first);
    settle(20);
    check_reg(AddrError, {32'h0000_091E, 16'd2, 5'd0, 6'h09, 4'd4, 1'b1}, '1, "ERROR counting again after the read");
    check_reg(AddrError, 64'd0, '1, "ERROR at the end");
  endtask

  // Start sched_clk in the cycle in which pwr_iso_req falls, and count reg_clk cycles to the fall of pwr_iso_ack.
  task automatic time_power_on(output int cycles);
    @(negedge reg_clk);
    pwr_iso_req = 1'b0;
    sched_clock_on = 1'b1;
    cycles = 0;
    do begin
      @(posedge reg_sample);
      cycles++;
      if (cycles > ReadyLimit) fail_now("pwr_iso_ack did not fall after a power-on");
    end while (pwr_iso_ack !== 1'b0);
  endtask

  // Stop sched_clk while the probe is in flight, so that the stopped domain holds its probe return high
  // through the next isolation. Only the echo clamp keeps that stale value from the sequencer.
  task automatic check_stale_probe();
    int cycles;
    int normal_cycles;
    int stale_cycles;

    begin_step("power-on after a clean stop of sched_clk");
    irq_quiet = 1'b1;
    set_isolation(1'b1, cycles);
    repeat (10) @(posedge reg_clk);
    sched_clock_on = 1'b0;
    repeat (10) @(posedge reg_clk);
    time_power_on(normal_cycles);
    wait_ready();

    for (int stop = 1; stop <= 6; stop++) begin
      begin_step($sformatf("power-on after sched_clk stopped %0d reg_clk cycles into the probe", stop));
      set_isolation(1'b1, cycles);
      repeat (10) @(posedge reg_clk);
      @(negedge reg_clk);
      pwr_iso_req = 1'b0;
      repeat (stop) @(negedge reg_clk);
      sched_clock_on = 1'b0;
      pwr_iso_req = 1'b1;
      repeat (10) @(posedge reg_clk);
      time_power_on(stale_cycles);
      $display("%t %s: pwr_iso_ack fell after %0d reg_clk cycles, %0d after a clean stop", $realtime,
               test_name, stale_cycles, normal_cycles);
      if (stale_cycles < normal_cycles)
        report_error($sformatf("power-on took %0d reg_clk cycles with a stale probe return, %0d after a clean stop",
                               stale_cycles, normal_cycles));
      wait_ready();
    end
    check_reg(AddrPwrStatus, 64'h11, 64'h1F, "PWR_STATUS after the power-ons");
    irq_quiet = 1'b0;
  endtask

  // run the selected test
  task automatic start_block();
    begin_step("power-up with both clocks stopped");
    #1;
    reg_rst_n = 1'b0;
    sched_rst_n = 1'b0;
    #4;
    if (core_irq !== 32'd0)
      report_error($sformatf("core_irq %b with reg_rst_n low and no clock", core_irq));
    if (scan_out[7:1] !== 7'd0)
      report_error($sformatf("switched scan_out %b with reg_rst_n low and no clock", scan_out[7:1]));
    #5;
    sched_clock_on = 1'b1;
    #(RegPhase);
    reg_clock_on = 1'b1;
    repeat (8) @(posedge reg_clk);
    checks_on = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    sched_rst_n = 1'b1;
    begin_step("wait for the switched domain");
    wait_ready();
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) fail_now("+test=NAME is missing");
    if (!$value$plusargs("period_ns=%f", sched_period)) sched_period = 1.25;
    $display("%t %s: sched_clk period %0.3f ns, reg_clk period %0.3f ns", $realtime, test_name,
             sched_period, RegPeriod);

    if (test_name == "power") start_cold();
    else start_block();
    case (test_name)
      "workload": run_workload();
      "vectors": run_vectors();
      "sched_reset": run_sched_reset();
      "reg_reset": run_reg_reset();
      "power": run_power();
      "review": run_review();
      "tree": run_tree();
      "lines": run_lines();
      "lists": run_lists();
      "requeue": run_requeue();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", sched_edges);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s with %0d errors", test_name, error_count);
    $finish;
  end

endmodule
