// Switched domain top

module hts_core (
  input  logic        sched_clk,
  input  logic        rst_hold,
  input  logic        probe,
  output logic        probe_return,
  output logic        ready_echo,
  input  logic [3:0]  fifo_wptr_gray,
  input  logic [77:0] fifo_word,
  output logic [3:0]  fifo_rptr_gray,
  output logic        resp_toggle,
  output logic        resp_kind,
  output logic [1:0]  resp_status,
  output logic [63:0] resp_data,
  input  logic        resp_ack_toggle,
  output logic [31:0] core_irq,
  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  localparam int NUM_WALKS = 4;
  localparam int LINK_PORTS = NUM_WALKS + 1;

  logic rst;
  logic probe_sync;

  // walks
  logic [NUM_WALKS-1:0]             walk_start;
  logic                             job_remove;
  logic                             job_pop;
  logic [7:0]                       job_queue;
  logic [9:0]                       job_task;
  logic [7:0]                       job_prio;
  logic                             job_kind;
  logic                             job_nonempty;
  logic [7:0]                       job_head_prio;
  logic                             job_word_read;
  logic [2:0]                       job_way;
  logic                             job_line_valid;
  logic [5:0]                       job_line;
  logic [NUM_WALKS-1:0]             walk_active;
  logic [NUM_WALKS-1:0]             walk_queue_hold;
  logic [NUM_WALKS-1:0][7:0]        walk_queue;
  logic [NUM_WALKS-1:0]             walk_task_hold;
  logic [NUM_WALKS-1:0][9:0]        walk_task;
  logic [NUM_WALKS-1:0]             walk_done_line_valid;
  logic [NUM_WALKS-1:0][5:0]        walk_done_line;

  // link banks
  logic [LINK_PORTS-1:0]            link_request;
  logic [LINK_PORTS-1:0]            link_write;
  logic [LINK_PORTS-1:0][9:0]       link_task;
  logic [LINK_PORTS-1:0][31:0]      link_write_data;
  logic [LINK_PORTS-1:0]            link_grant;
  logic [3:0]                       bank_access;
  logic [3:0]                       bank_write;
  logic [3:0][7:0]                  bank_address;
  logic [3:0][31:0]                 bank_write_data;
  logic [3:0][31:0]                 bank_read_data;

  // queue table
  logic                             qtab_read;
  logic                             qtab_create;
  logic [7:0]                       qtab_queue;
  logic                             qtab_kind;
  logic [33:0]                      qtab_read_data;
  logic [NUM_WALKS-1:0]             qtab_write;
  logic [NUM_WALKS-1:0]             qtab_write_insert;
  logic [NUM_WALKS-1:0]             qtab_write_kind;
  logic                             qtab_free;
  logic [NUM_WALKS-1:0][33:0]       qtab_write_word;
  logic [NUM_WALKS-1:0]             qtab_write_nonempty;
  logic [NUM_WALKS-1:0][7:0]        qtab_write_head_prio;
  logic [NUM_WALKS-1:0]             qtab_grant;
  logic [7:0]                       lookup_queue;
  logic                             lookup_created;
  logic                             lookup_kind;
  logic                             lookup_nonempty;
  logic [7:0]                       lookup_head_prio;
  logic [7:0]                       check_queue;
  logic                             check_created;
  logic                             check_kind;
  logic                             qev_valid;
  logic [7:0]                       qev_queue;
  logic                             qev_nonempty;
  logic [7:0]                       hp_queue;
  logic                             hp_nonempty;
  logic [7:0]                       hp_prio;

  // link cache
  logic [7:0]                       cache_queue;
  logic                             cache_allocate;
  logic                             cache_drop;
  logic [2:0]                       cache_way;
  logic [NUM_WALKS-1:0]             way_owned;
  logic [NUM_WALKS-1:0][2:0]        way;
  logic [2:0]                       cached_count;
  logic [3:0][9:0]                  cached_task;
  logic [3:0][18:0]                 cached_word;
  logic [NUM_WALKS-1:0]             fill_valid;
  logic [NUM_WALKS-1:0][1:0]        fill_position;
  logic [NUM_WALKS-1:0][9:0]        fill_task;
  logic [NUM_WALKS-1:0][18:0]       fill_word;
  logic [NUM_WALKS-1:0]             insert_valid;
  logic [NUM_WALKS-1:0][2:0]        insert_position;
  logic [NUM_WALKS-1:0][9:0]        insert_task;
  logic [NUM_WALKS-1:0][18:0]       insert_word;

  // descriptors
  logic                             desc_access;
  logic                             desc_write;
  logic                             desc_live_write;
  logic [9:0]                       desc_task;
  logic [63:0]                      desc_write_data;
  logic [63:0]                      desc_read_data;
  logic                             desc_mask;
  logic [9:0]                       live_task;
  logic                             live;

  // tree walker and dispatch
  logic                             cfg_valid;
  logic [1:0]                       cfg_op;
  logic [63:0]                      cfg_data;
  logic                             cfg_done;
  logic [3:0]                       cfg_err;
  logic                             fetch_req;
  logic [1:0]                       fetch_class;
  logic                             fetch_ack;
  logic                             fetch_ok;
  logic [7:0]                       fetch_queue;
  logic                             commit_valid;
  logic [1:0]                       commit_class;
  logic [3:0]                       cand_valid;
  logic [31:0]                      cand_prio;
  logic                             node_rd_valid;
  logic                             node_rd_half;
  logic [6:0]                       node_rd_node;
  logic                             node_rd_done;
  logic [63:0]                      node_rd_data;
  logic                             class_valid;
  logic [4:0]                       class_elem;
  logic [1:0]                       class_value;
  logic [4:0]                       elem_query;
  logic                             elem_running;
  logic [9:0]                       elem_task;
  logic [7:0]                       elem_prio;
  logic                             elem_promised;
  logic [7:0]                       elem_promised_prio;
  logic [1:0]                       elem_class;
  logic                             eset_valid;
  logic [1:0]                       eset_op;
  logic [4:0]                       eset_elem;
  logic [9:0]                       eset_task;
  logic [7:0]                       eset_prio;

  // Synchronize the reset
  // sched_rst_n reaches this domain only through the sequencer's reset hold,
  // so the domain enters reset after the port has started to answer OFF.
  hts_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (sched_clk),
    .d   (rst_hold),
    .q   (rst)
  );

  always_ff @(posedge sched_clk) begin
    ready_echo <= !rst;
  end

  // Return the probe
  // The probe registers have no reset, because they must run while the
  // domain is held in reset. The sequencer's handshake count assumes these
  // three registers (PROBE_REGISTERS in hts_aon_seq).
  hts_sync #(
    .WIDTH (1)
  ) u_probe_sync (
    .clk (sched_clk),
    .d   (probe),
    .q   (probe_sync)
  );

  always_ff @(posedge sched_clk) begin
    probe_return <= probe_sync;
  end

  assign scan_out = '0;

  hts_cmd #(
    .NUM_WALKS (NUM_WALKS)
  ) u_cmd (
    .clk                  (sched_clk),
    .rst                  (rst),
    .fifo_wptr_gray       (fifo_wptr_gray),
    .fifo_word            (fifo_word),
    .fifo_rptr_gray       (fifo_rptr_gray),
    .resp_toggle          (resp_toggle),
    .resp_kind            (resp_kind),
    .resp_status          (resp_status),
    .resp_data            (resp_data),
    .resp_ack_toggle      (resp_ack_toggle),
    .walk_start           (walk_start),
    .job_remove           (job_remove),
    .job_pop              (job_pop),
    .job_queue            (job_queue),
    .job_task             (job_task),
    .job_prio             (job_prio),
    .job_kind             (job_kind),
    .job_nonempty         (job_nonempty),
    .job_head_prio        (job_head_prio),
    .job_word_read        (job_word_read),
    .job_way              (job_way),
    .job_line_valid       (job_line_valid),
    .job_line             (job_line),
    .walk_active          (walk_active),
    .walk_queue_hold      (walk_queue_hold),
    .walk_queue           (walk_queue),
    .walk_task_hold       (walk_task_hold),
    .walk_task            (walk_task),
    .walk_done_line_valid (walk_done_line_valid),
    .walk_done_line       (walk_done_line),
    .qtab_free            (qtab_free),
    .qtab_read            (qtab_read),
    .qtab_create          (qtab_create),
    .qtab_queue           (qtab_queue),
    .qtab_kind            (qtab_kind),
    .qtab_read_data       (qtab_read_data),
    .lookup_queue         (lookup_queue),
    .lookup_created       (lookup_created),
    .lookup_kind          (lookup_kind),
    .lookup_nonempty      (lookup_nonempty),
    .lookup_head_prio     (lookup_head_prio),
    .check_queue          (check_queue),
    .check_created        (check_created),
    .check_kind           (check_kind),
    .cache_queue          (cache_queue),
    .cache_allocate       (cache_allocate),
    .cache_drop           (cache_drop),
    .cache_way            (cache_way),
    .desc_access          (desc_access),
    .desc_write           (desc_write),
    .desc_live_write      (desc_live_write),
    .desc_task            (desc_task),
    .desc_write_data      (desc_write_data),
    .desc_mask            (desc_mask),
    .desc_read_data       (desc_read_data),
    .live_task            (live_task),
    .live                 (live),
    .link_request         (link_request[NUM_WALKS]),
    .link_task            (link_task[NUM_WALKS]),
    .link_read_data       (bank_read_data),
    .cfg_valid            (cfg_valid),
    .cfg_op               (cfg_op),
    .cfg_data             (cfg_data),
    .cfg_done             (cfg_done),
    .cfg_err              (cfg_err),
    .fetch_req            (fetch_req),
    .fetch_class          (fetch_class),
    .fetch_ack            (fetch_ack),
    .fetch_ok             (fetch_ok),
    .fetch_queue          (fetch_queue),
    .commit_valid         (commit_valid),
    .commit_class         (commit_class),
    .node_rd_valid        (node_rd_valid),
    .node_rd_half         (node_rd_half),
    .node_rd_node         (node_rd_node),
    .node_rd_done         (node_rd_done),
    .node_rd_data         (node_rd_data),
    .class_valid          (class_valid),
    .class_elem           (class_elem),
    .class_value          (class_value),
    .elem_query           (elem_query),
    .elem_running         (elem_running),
    .elem_task            (elem_task),
    .elem_prio            (elem_prio),
    .elem_promised        (elem_promised),
    .elem_promised_prio   (elem_promised_prio),
    .elem_class           (elem_class),
    .eset_valid           (eset_valid),
    .eset_op              (eset_op),
    .eset_elem            (eset_elem),
    .eset_task            (eset_task),
    .eset_prio            (eset_prio)
  );

  assign link_write[NUM_WALKS] = 1'b0;
  assign link_write_data[NUM_WALKS] = '0;

  for (genvar index = 0; index < NUM_WALKS; index++) begin : g_walk
    hts_walk u_walk (
      .clk                   (sched_clk),
      .rst                   (rst),
      .start                 (walk_start[index]),
      .start_remove          (job_remove),
      .start_pop             (job_pop),
      .start_queue           (job_queue),
      .start_task            (job_task),
      .start_prio            (job_prio),
      .start_kind            (job_kind),
      .start_nonempty        (job_nonempty),
      .start_head_prio       (job_head_prio),
      .start_word_read       (job_word_read),
      .start_way             (job_way),
      .start_line_valid      (job_line_valid),
      .start_line            (job_line),
      .active                (walk_active[index]),
      .queue_hold            (walk_queue_hold[index]),
      .queue                 (walk_queue[index]),
      .task_hold             (walk_task_hold[index]),
      .task_id               (walk_task[index]),
      .done_line_valid       (walk_done_line_valid[index]),
      .done_line             (walk_done_line[index]),
      .link_request          (link_request[index]),
      .link_write            (link_write[index]),
      .link_task             (link_task[index]),
      .link_write_data       (link_write_data[index]),
      .link_grant            (link_grant[index]),
      .link_read_data        (bank_read_data),
      .queue_read_data       (qtab_read_data),
      .queue_write           (qtab_write[index]),
      .queue_write_insert    (qtab_write_insert[index]),
      .queue_write_kind      (qtab_write_kind[index]),
      .queue_write_word      (qtab_write_word[index]),
      .queue_write_nonempty  (qtab_write_nonempty[index]),
      .queue_write_head_prio (qtab_write_head_prio[index]),
      .queue_grant           (qtab_grant[index]),
      .way_owned             (way_owned[index]),
      .way                   (way[index]),
      .cached_count          (cached_count),
      .cached_task           (cached_task),
      .cached_word           (cached_word),
      .fill_valid            (fill_valid[index]),
      .fill_position         (fill_position[index]),
      .fill_task             (fill_task[index]),
      .fill_word             (fill_word[index]),
      .insert_valid          (insert_valid[index]),
      .insert_position       (insert_position[index]),
      .insert_task           (insert_task[index]),
      .insert_word           (insert_word[index])
    );
  end

  hts_link_arb #(
    .NUM_PORTS (LINK_PORTS)
  ) u_link_arb (
    .request         (link_request),
    .request_write   (link_write),
    .request_task    (link_task),
    .request_data    (link_write_data),
    .grant           (link_grant),
    .bank_access     (bank_access),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data)
  );

  hts_link_cache #(
    .NUM_WALKS (NUM_WALKS)
  ) u_link_cache (
    .clk             (sched_clk),
    .rst             (rst),
    .lookup_queue    (cache_queue),
    .lookup_way      (cache_way),
    .allocate        (cache_allocate),
    .drop            (cache_drop),
    .start_count     (cached_count),
    .start_task      (cached_task),
    .start_word      (cached_word),
    .walk_owns       (way_owned),
    .walk_way        (way),
    .fill_valid      (fill_valid),
    .fill_position   (fill_position),
    .fill_task       (fill_task),
    .fill_word       (fill_word),
    .insert_valid    (insert_valid),
    .insert_position (insert_position),
    .insert_task     (insert_task),
    .insert_word     (insert_word)
  );

  hts_sram_link u_link_0 (
    .clk        (sched_clk),
    .scan_en    (scan_en),
    .access     (bank_access[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  hts_sram_link u_link_1 (
    .clk        (sched_clk),
    .scan_en    (scan_en),
    .access     (bank_access[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  hts_sram_link u_link_2 (
    .clk        (sched_clk),
    .scan_en    (scan_en),
    .access     (bank_access[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  hts_sram_link u_link_3 (
    .clk        (sched_clk),
    .scan_en    (scan_en),
    .access     (bank_access[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  hts_qtab #(
    .NUM_WALKS (NUM_WALKS)
  ) u_qtab (
    .clk              (sched_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .command_free     (qtab_free),
    .command_read     (qtab_read),
    .command_create   (qtab_create),
    .command_queue    (qtab_queue),
    .command_kind     (qtab_kind),
    .read_data        (qtab_read_data),
    .walk_write       (qtab_write),
    .walk_insert      (qtab_write_insert),
    .walk_kind        (qtab_write_kind),
    .walk_queue       (walk_queue),
    .walk_word        (qtab_write_word),
    .walk_nonempty    (qtab_write_nonempty),
    .walk_head_prio   (qtab_write_head_prio),
    .walk_grant       (qtab_grant),
    .lookup_queue     (lookup_queue),
    .lookup_created   (lookup_created),
    .lookup_kind      (lookup_kind),
    .lookup_nonempty  (lookup_nonempty),
    .lookup_head_prio (lookup_head_prio),
    .check_queue      (check_queue),
    .check_created    (check_created),
    .check_kind       (check_kind),
    .hp_queue         (hp_queue),
    .hp_nonempty      (hp_nonempty),
    .hp_prio          (hp_prio),
    .qev_valid        (qev_valid),
    .qev_queue        (qev_queue),
    .qev_nonempty     (qev_nonempty)
  );

  hts_desc u_desc (
    .clk        (sched_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .access     (desc_access),
    .write      (desc_write),
    .live_write (desc_live_write),
    .read_mask  (desc_mask),
    .task_id    (desc_task),
    .write_data (desc_write_data),
    .read_data  (desc_read_data),
    .live_task  (live_task),
    .live       (live)
  );

  hts_tree u_tree (
    .clk          (sched_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .qev_valid    (qev_valid),
    .qev_queue    (qev_queue),
    .qev_nonempty (qev_nonempty),
    .hp_queue     (hp_queue),
    .hp_nonempty  (hp_nonempty),
    .hp_prio      (hp_prio),
    .cfg_valid    (cfg_valid),
    .cfg_op       (cfg_op),
    .cfg_data     (cfg_data),
    .cfg_done     (cfg_done),
    .cfg_err      (cfg_err),
    .fetch_req    (fetch_req),
    .fetch_class  (fetch_class),
    .fetch_ack    (fetch_ack),
    .fetch_ok     (fetch_ok),
    .fetch_queue  (fetch_queue),
    .commit_valid (commit_valid),
    .commit_class (commit_class),
    .cand_valid   (cand_valid),
    .cand_prio    (cand_prio),
    .node_rd_valid (node_rd_valid),
    .node_rd_half  (node_rd_half),
    .node_rd_node  (node_rd_node),
    .node_rd_done  (node_rd_done),
    .node_rd_data  (node_rd_data)
  );

  hts_disp u_disp (
    .clk                (sched_clk),
    .rst                (rst),
    .cand_valid         (cand_valid),
    .cand_prio          (cand_prio),
    .class_valid        (class_valid),
    .class_elem         (class_elem),
    .class_value        (class_value),
    .elem_query         (elem_query),
    .elem_running       (elem_running),
    .elem_task          (elem_task),
    .elem_prio          (elem_prio),
    .elem_promised      (elem_promised),
    .elem_promised_prio (elem_promised_prio),
    .elem_class         (elem_class),
    .eset_valid         (eset_valid),
    .eset_op            (eset_op),
    .eset_elem          (eset_elem),
    .eset_task          (eset_task),
    .eset_prio          (eset_prio),
    .core_irq           (core_irq)
  );

endmodule
