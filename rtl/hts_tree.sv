// Scheduler tree walker

module hts_tree (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        qev_valid,
  input  logic [7:0]  qev_queue,
  input  logic        qev_nonempty,
  output logic [7:0]  hp_queue,
  input  logic        hp_nonempty,
  input  logic [7:0]  hp_prio,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [63:0] cfg_data,
  output logic        cfg_done,
  output logic [3:0]  cfg_err,
  input  logic        fetch_req,
  input  logic [1:0]  fetch_class,
  output logic        fetch_ack,
  output logic        fetch_ok,
  output logic [7:0]  fetch_queue,
  input  logic        commit_valid,
  input  logic [1:0]  commit_class,
  output logic [3:0]  cand_valid,
  output logic [31:0] cand_prio,
  input  logic        node_rd_valid,
  input  logic        node_rd_half,
  input  logic [6:0]  node_rd_node,
  output logic        node_rd_done,
  output logic [63:0] node_rd_data
);

  localparam int NODES = 128;
  localparam int QUEUES = 256;
  localparam int CLASSES = 4;
  localparam int FIFO_DEPTH = 16;

  localparam logic [1:0] OP_QUEUE = 2'd0;
  localparam logic [1:0] OP_NODE_LINK = 2'd1;
  localparam logic [1:0] OP_NODE_SET = 2'd2;

  typedef enum logic [3:0] {
    CFG_IDLE,
    CFG_DRAIN,
    CFG_START,
    CFG_LINK_DATA,
    CFG_SET_DATA,
    CFG_SET_LOOKUP,
    CFG_SET_INJECT,
    CFG_FLUSH,
    CFG_DONE
  } cfg_state_t;

  // Links, eligible state, pointers and credits
  logic [QUEUES-1:0] queue_linked;
  logic [QUEUES-1:0] queue_attached;
  logic [6:0]        queue_parent [QUEUES];
  logic [2:0]        queue_slot [QUEUES];
  logic [NODES-1:0]  node_linked;
  logic [NODES-1:0]  node_attached;
  logic [NODES-1:0]  node_eligible;
  logic [6:0]        node_parent [NODES];
  logic [2:0]        node_slot [NODES];
  logic [7:0]        node_mask [NODES];
  logic [2:0]        node_pointer [NODES];
  logic [3:0]        node_credit [NODES];
  logic [CLASSES-1:0] root_valid;
  logic [6:0]        root_node [CLASSES];

  // Queue event buffer
  logic [8:0]  fifo_entry [FIFO_DEPTH];
  logic [4:0]  fifo_count;
  logic [4:0]  fifo_slot;
  logic        fifo_empty;
  logic        fifo_push;
  logic        fifo_pop;

  // Engine stage X (input cycle)
  logic        engine_hold;
  logic        x_inject;
  logic        x_from_fifo;
  logic        x_from_port;
  logic        x_valid;
  logic        x_fire;
  logic [7:0]  x_queue;
  logic        x_value;
  logic        x_attached0;
  logic [6:0]  x_parent1;
  logic [2:0]  x_slot1;
  logic        x_attached1;
  logic [6:0]  x_parent2;
  logic [2:0]  x_slot2;
  logic [7:0]  lookup_queue;
  logic [6:0]  lookup_node;

  // Engine stage Y
  logic        y_valid;
  logic        y_value;
  logic        y_attached0;
  logic [6:0]  y_parent1;
  logic [2:0]  y_slot1;
  logic        y_attached1;
  logic [6:0]  y_parent2;
  logic [2:0]  y_slot2;
  logic        y_fire;
  logic        y_attached2;
  logic [6:0]  y_parent3;
  logic [2:0]  y_slot3;
  logic        y_attached3;
  logic [6:0]  y_parent4;
  logic [2:0]  y_slot4;
  logic [6:0]  y_top;
  logic [CLASSES-1:0] mark_now;

  // Engine stage Z
  logic        z_valid;
  logic        z_attached2;
  logic [2:0]  z_slot3;
  logic        z_attached3;
  logic [2:0]  z_slot4;
  logic        z_up2;
  logic        z_up3;
  logic [7:0]  y_mask3;

  // Mask ports, shared by stages Y and Z in turn
  logic        lower_valid;
  logic [6:0]  lower_node;
  logic [2:0]  lower_slot;
  logic        lower_value;
  logic [7:0]  lower_mask;
  logic        lower_up;
  logic        upper_valid;
  logic [6:0]  upper_node;
  logic [2:0]  upper_slot;
  logic [7:0]  upper_mask;
  logic        upper_up;
  logic [NODES-1:0] lower_write;
  logic [NODES-1:0] upper_write;

  // Walker
  logic        walk_active;
  logic [1:0]  walk_class;
  logic [1:0]  walk_level;
  logic [6:0]  walk_node;
  logic [1:0]  walk_last;
  logic [7:0]  walk_mask;
  logic [2:0]  walk_pointer;
  logic [3:0]  walk_credit;
  logic [1:0]  walk_policy;
  logic [31:0] walk_weights;
  logic [8:0]  walk_children [8];
  logic        walk_found;
  logic [2:0]  walk_slot;
  logic [8:0]  walk_child;
  logic [3:0]  walk_credit_next;
  logic        walk_abort;
  logic        walk_leaf;
  logic        walk_descend;
  logic        walk_empty;
  logic        leaf_valid;
  logic [1:0]  leaf_class;
  logic [7:0]  leaf_queue;
  logic [2:0]  leaf_depth;
  logic        leaf_abort;
  logic        leaf_finish;
  logic        walk_free;
  logic        walk_start;
  logic        dirty_start;
  logic        fresh_read;
  logic        fresh_start;
  logic        descend_read;
  logic [1:0]  start_class;
  logic [1:0]  mark_class;
  logic [6:0]  start_node;
  logic        start_rootless;
  logic [CLASSES-1:0] start_onehot;
  logic [CLASSES-1:0] dirty;
  logic [CLASSES-1:0] settled;
  logic [CLASSES-1:0] has_candidate;
  logic [CLASSES-1:0] leaf_offer;
  logic [CLASSES-1:0] commit_mark;
  logic [CLASSES-1:0] mark_all;
  logic [7:0]  candidate_queue [CLASSES];
  logic [7:0]  candidate_prio [CLASSES];
  logic [2:0]  path_depth [CLASSES];
  logic [6:0]  path_node [CLASSES][4];
  logic [2:0]  path_slot [CLASSES][4];
  logic [3:0]  path_credit [CLASSES][4];
  logic        suppress;

  // Fetch and commit
  logic        fetch_ready;
  logic        commit_busy;
  logic [1:0]  commit_index;
  logic        commit_write;
  logic [NODES-1:0] pointer_write;
  logic [2:0]  commit_depth;
  logic [6:0]  commit_node [4];
  logic [2:0]  commit_slot [4];
  logic [3:0]  commit_credit [4];

  // Node reads from the decoder
  logic        read_pending;
  logic        read_half;
  logic [6:0]  read_node;
  logic        read_issue;
  logic        read_return;

  // Configuration
  cfg_state_t  cfg_state;
  cfg_state_t  cfg_next;
  logic        cfg_refused;
  logic [1:0]  cfg_kind;
  logic [63:0] cfg_word;
  logic [1:0]  cfg_index;
  logic [2:0]  cfg_step;
  logic [1:0]  cfg_next_slot;
  logic [8:0]  cfg_next_child;
  logic        apply_valid;
  logic        apply_set;
  logic        apply_match;
  logic        apply_linked;
  logic [6:0]  apply_parent;
  logic [2:0]  apply_parent_slot;
  logic        apply_eligible;
  logic [1:0]  apply_slot;
  logic [8:0]  apply_child;
  logic [35:0] cfg_old_children;
  logic [3:0]  cfg_values;
  logic        cfg_busy;
  logic        cfg_owns;
  logic        cfg_read;
  logic        cfg_write;
  logic        cfg_lookup;
  logic [8:0]  cfg_child;
  logic        cfg_child_linked;
  logic [6:0]  cfg_child_parent;
  logic [2:0]  cfg_child_slot;
  logic        cfg_child_eligible;
  logic [6:0]  cfg_target;
  logic [6:0]  cfg_parent;
  logic [2:0]  cfg_slot;
  logic        cfg_half;
  logic [2:0]  cfg_set_slot;
  logic [8:0]  cfg_named;
  logic        cfg_link_node;
  logic        cfg_link_queue;
  logic        cfg_link_root;
  logic        cfg_unlink_queue;
  logic        cfg_reset_pointer;
  logic        cfg_clear_attached;
  logic        cfg_set_attached;
  logic [8:0]  parent_children [8];
  logic        link_named;

  // Node memory
  logic        sram_access_lo;
  logic        sram_access_hi;
  logic        sram_write_lo;
  logic        sram_write_hi;
  logic [6:0]  sram_address;
  logic [6:0]  early_address;
  logic [63:0] sram_write_data;
  logic [63:0] data_lo;
  logic [63:0] data_hi;

  hts_sram_node u_node_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (sram_access_lo),
    .write      (sram_write_lo),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (data_lo)
  );

  hts_sram_node u_node_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (sram_access_hi),
    .write      (sram_write_hi),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (data_hi)
  );

  // Eligible nodes
  for (genvar n = 0; n < NODES; n++) begin : g_eligible
    assign node_eligible[n] = |node_mask[n];
  end

  // Queue event buffer
  assign fifo_empty = (fifo_count == 5'd0);
  assign fifo_pop = x_fire && x_from_fifo;
  assign fifo_push = qev_valid && !(x_fire && x_from_port);

  // Shift the buffer on a pop, so that its head comes straight from a register
  assign fifo_slot = fifo_count - 5'(fifo_pop);

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (fifo_push && fifo_slot == i) begin
        fifo_entry[i] <= {qev_nonempty, qev_queue};
      end else if (fifo_pop && i < FIFO_DEPTH - 1) begin
        fifo_entry[i] <= fifo_entry[(i + 1) % FIFO_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
    end
  end

  // Check that no event is dropped
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fifo_push && fifo_count == 5'(FIFO_DEPTH)));

  // Take an injected slot update, a buffered event or the port event into stage X
  assign x_from_fifo = !x_inject && !engine_hold && !fifo_empty;
  assign x_from_port = !x_inject && !engine_hold && fifo_empty && qev_valid;
  assign x_valid = x_inject || x_from_fifo || x_from_port;
  assign x_fire = x_valid && (!y_valid || y_fire);
  assign x_queue = x_from_fifo ? fifo_entry[0][7:0] : qev_queue;
  assign x_value = x_inject ? cfg_values[cfg_index] : (x_from_fifo ? fifo_entry[0][8] : qev_nonempty);

  // Look up two levels of the chain. Configuration borrows these ports while the engine is held.
  assign lookup_queue = cfg_lookup ? cfg_child[7:0] : x_queue;
  assign x_attached0 = x_inject || queue_attached[lookup_queue];
  assign x_parent1 = x_inject ? cfg_target : queue_parent[lookup_queue];
  assign x_slot1 = x_inject ? cfg_set_slot : queue_slot[lookup_queue];
  assign lookup_node = cfg_lookup ? cfg_child[6:0] : x_parent1;
  assign x_attached1 = x_attached0 && node_attached[lookup_node];
  assign x_parent2 = node_parent[lookup_node];
  assign x_slot2 = node_slot[lookup_node];

  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid <= 1'b0;
    end else if (x_fire) begin
      y_valid <= 1'b1;
    end else if (y_fire) begin
      y_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (x_fire) begin
      y_value <= x_value;
      y_attached0 <= x_attached0;
      y_parent1 <= x_parent1;
      y_slot1 <= x_slot1;
      y_attached1 <= x_attached1;
      y_parent2 <= x_parent2;
      y_slot2 <= x_slot2;
    end
  end

  // Find the rest of the chain in stage Y
  assign y_attached2 = y_attached1 && node_attached[y_parent2];
  assign y_parent3 = node_parent[y_parent2];
  assign y_slot3 = node_slot[y_parent2];
  assign y_attached3 = y_attached2 && node_attached[y_parent3];
  assign y_parent4 = node_parent[y_parent3];
  assign y_slot4 = node_slot[y_parent3];

  always_comb begin
    if (!y_attached1) begin
      y_top = y_parent1;
    end else if (!y_attached2) begin
      y_top = y_parent2;
    end else if (!y_attached3) begin
      y_top = y_parent3;
    end else begin
      y_top = y_parent4;
    end
  end

  // Find what the third node becomes already, so that stage Z writes both upper nodes from registers
  always_comb begin
    y_mask3 = node_mask[y_parent3];
    y_mask3[y_slot3] = upper_up;
  end

  // Give stage Z the mask ports in the cycle after a deep stage Y
  assign y_fire = y_valid && !z_valid;

  // Mark the class at the top of the chain. A root is never attached, so a chain of more than four nodes marks none.
  for (genvar c = 0; c < CLASSES; c++) begin : g_mark
    assign mark_now[c] = y_fire && y_attached0 && root_valid[c] && root_node[c] == y_top;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= y_fire && y_attached2;
    end
  end

  always_ff @(posedge clk) begin
    if (y_fire) begin
      z_attached2 <= y_attached2;
      z_slot3 <= y_slot3;
      z_attached3 <= y_attached3;
      z_slot4 <= y_slot4;
      z_up2 <= upper_up;
      z_up3 <= |y_mask3;
    end
  end

  // Hold the nodes of the next cycle's mask writes in their own registers, to start the lookups early
  always_ff @(posedge clk) begin
    if (y_fire && y_attached2) begin
      lower_node <= y_parent3;
      upper_node <= y_parent4;
    end else if (x_fire) begin
      lower_node <= x_parent1;
      upper_node <= x_parent2;
    end else begin
      lower_node <= y_parent1;
      upper_node <= y_parent2;
    end
  end

  // Set one slot of each of two nodes, the upper one from what the lower one became
  assign lower_valid = z_valid ? z_attached2 : y_fire && y_attached0;
  assign lower_slot = z_valid ? z_slot3 : y_slot1;
  assign lower_value = z_valid ? z_up2 : y_value;
  assign upper_valid = z_valid ? z_attached3 : y_fire && y_attached1;
  assign upper_slot = z_valid ? z_slot4 : y_slot2;

  always_comb begin
    lower_mask = node_mask[lower_node];
    lower_mask[lower_slot] = lower_value;
    upper_mask = node_mask[upper_node];
    upper_mask[upper_slot] = z_valid ? z_up3 : lower_up;
  end

  assign lower_up = |lower_mask;
  assign upper_up = |upper_mask;

  // Write whole masks. The upper port wins only in a loop of links.
  for (genvar n = 0; n < NODES; n++) begin : g_mask
    assign lower_write[n] = lower_valid && lower_node == n;
    assign upper_write[n] = upper_valid && upper_node == n;

    always_ff @(posedge clk) begin
      if (rst) begin
        node_mask[n] <= '0;
      end else if (upper_write[n]) begin
        node_mask[n] <= upper_mask;
      end else if (lower_write[n]) begin
        node_mask[n] <= lower_mask;
      end
    end
  end

  // Forward the writes of stage Z, which a walk started by the same event must see at its root
  always_comb begin
    walk_mask = node_mask[walk_node];
    if (z_valid && lower_valid && lower_node == walk_node) begin
      walk_mask = lower_mask;
    end
    if (z_valid && upper_valid && upper_node == walk_node) begin
      walk_mask = upper_mask;
    end
  end

  // Unpack the node word
  assign walk_pointer = node_pointer[walk_node];
  assign walk_credit = node_credit[walk_node];
  assign walk_policy = data_lo[53:52];
  assign walk_weights = {data_hi[51:36], data_lo[51:36]};

  for (genvar s = 0; s < 4; s++) begin : g_children
    assign walk_children[s] = data_lo[9*s +: 9];
    assign walk_children[s+4] = data_hi[9*s +: 9];
  end

  hts_tree_pick u_pick (
    .eligible (walk_mask),
    .policy   (walk_policy),
    .pointer  (walk_pointer),
    .credit   (walk_credit),
    .weights  (walk_weights),
    .found    (walk_found),
    .slot     (walk_slot)
  );

  assign walk_child = walk_children[walk_slot];
  assign walk_credit_next = (walk_slot != walk_pointer) ? 4'd1 : (walk_credit == 4'd15 ? 4'd15 : walk_credit + 4'd1);
  assign hp_queue = cfg_lookup ? cfg_child[7:0] : leaf_queue;

  // Abort on a new mark or commit of the class, else reach a queue, go down a level or end empty.
  // The next level is read before the pick is known, because the clock gate needs its enable early.
  assign walk_abort = mark_now[walk_class] || commit_mark[walk_class];
  assign walk_leaf = walk_active && !walk_abort && walk_found && walk_child[8];
  assign descend_read = walk_active && walk_level != 2'd3;
  assign walk_descend = descend_read && walk_found && !walk_child[8] && !walk_abort;
  assign walk_empty = walk_active && !walk_abort && !walk_leaf && !walk_descend;

  // Look up the head of the leaf queue in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= walk_leaf;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_active) begin
      leaf_class <= walk_class;
      leaf_queue <= walk_child[7:0];
      leaf_depth <= 3'(walk_level) + 3'd1;
    end
  end

  assign leaf_abort = mark_now[leaf_class] || commit_mark[leaf_class];
  assign leaf_finish = leaf_valid && !leaf_abort;

  // Start the next dirty class in turn when the memory is free
  assign walk_free = !walk_active && !cfg_busy && !read_pending && !commit_valid && !commit_busy;

  always_comb begin
    start_class = walk_last;
    for (int i = 4; i >= 1; i--) begin
      if (dirty[2'(walk_last + 2'(i))]) begin
        start_class = 2'(walk_last + 2'(i));
      end
    end
  end

  assign dirty_start = walk_free && (|dirty);

  // Otherwise read the top of an event's chain before its class is known, to save a cycle of latency
  always_comb begin
    mark_class = 2'd0;
    for (int c = 0; c < CLASSES; c++) begin
      if (mark_now[c]) begin
        mark_class = 2'(c);
      end
    end
  end

  assign fresh_read = walk_free && !(|dirty) && y_fire && y_attached0;
  assign fresh_start = fresh_read && (|mark_now);
  assign walk_start = dirty_start || fresh_start;
  assign start_rootless = dirty_start && !root_valid[start_class];
  assign start_node = dirty_start ? root_node[start_class] : y_top;

  for (genvar c = 0; c < CLASSES; c++) begin : g_start
    assign start_onehot[c] = (dirty_start && start_class == c) || (fresh_start && mark_class == c);
    assign commit_mark[c] = commit_valid && commit_class == c;
    assign mark_all[c] = cfg_state == CFG_DONE && cfg_err == 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_last <= 2'd3;
    end else if (walk_start) begin
      walk_active <= !start_rootless;
      walk_last <= dirty_start ? start_class : mark_class;
    end else begin
      walk_active <= walk_descend;
    end
  end

  always_ff @(posedge clk) begin
    if (dirty_start || fresh_read) begin
      walk_class <= dirty_start ? start_class : mark_class;
      walk_level <= 2'd0;
      walk_node <= start_node;
    end else if (walk_descend) begin
      walk_level <= walk_level + 2'd1;
      walk_node <= walk_child[6:0];
    end
  end

  // Record the walk of each class for the commit
  always_ff @(posedge clk) begin
    if (walk_active && !walk_abort) begin
      path_node[walk_class][walk_level] <= walk_node;
      path_slot[walk_class][walk_level] <= walk_slot;
      path_credit[walk_class][walk_level] <= walk_credit_next;
    end
  end

  // Keep the candidate of each class
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    always_ff @(posedge clk) begin
      if (rst) begin
        dirty[c] <= 1'b0;
        settled[c] <= 1'b1;
        has_candidate[c] <= 1'b0;
      end else begin
        if (start_onehot[c]) begin
          dirty[c] <= 1'b0;
        end else if (mark_now[c] || commit_mark[c] || mark_all[c]) begin
          dirty[c] <= 1'b1;
        end

        if (mark_now[c] || commit_mark[c] || mark_all[c]) begin
          settled[c] <= 1'b0;
        end else if (start_onehot[c] && start_rootless) begin
          settled[c] <= 1'b1;
          has_candidate[c] <= 1'b0;
        end else if (start_onehot[c]) begin
          settled[c] <= 1'b0;
        end else if (walk_empty && walk_class == c) begin
          settled[c] <= 1'b1;
          has_candidate[c] <= 1'b0;
        end else if (leaf_finish && leaf_class == c) begin
          settled[c] <= 1'b1;
          has_candidate[c] <= hp_nonempty;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (leaf_finish && leaf_class == c) begin
        candidate_queue[c] <= leaf_queue;
        candidate_prio[c] <= hp_prio;
        path_depth[c] <= leaf_depth;
      end
    end

    // Offer the candidate in the cycle of its head lookup, to save a cycle of latency.
    // A queue emptied in that very cycle offers nothing, because its event is not marked yet.
    // A mark in that cycle needs no check here, because the event that makes it also suppresses.
    assign leaf_offer[c] = leaf_valid && leaf_class == c && hp_nonempty;
    assign cand_valid[c] = ((settled[c] && has_candidate[c]) || leaf_offer[c]) && !suppress;
    assign cand_prio[8*c +: 8] = (leaf_valid && leaf_class == c) ? hp_prio : candidate_prio[c];
  end

  // Hold every candidate while an event or a command may still change it
  assign suppress = !fifo_empty || (y_valid && y_attached0) || cfg_busy;

  // Answer a fetch once the class is settled and no event is on its way
  assign fetch_ready = settled[fetch_class] && fifo_empty && !qev_valid && !y_valid && !cfg_busy && !commit_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ack <= 1'b0;
    end else begin
      fetch_ack <= fetch_req && !fetch_ack && fetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ok <= 1'b0;
    end else if (fetch_req && !fetch_ack && fetch_ready) begin
      fetch_ok <= has_candidate[fetch_class];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_req && !fetch_ack && fetch_ready) begin
      fetch_queue <= candidate_queue[fetch_class];
      commit_depth <= has_candidate[fetch_class] ? path_depth[fetch_class] : 3'd0;
      for (int k = 0; k < 4; k++) begin
        commit_node[k] <= path_node[fetch_class][k];
        commit_slot[k] <= path_slot[fetch_class][k];
        commit_credit[k] <= path_credit[fetch_class][k];
      end
    end
  end

  // Move pointers and credits along the fetched walk, one node a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_busy <= 1'b0;
      commit_index <= 2'd0;
    end else if (commit_valid) begin
      commit_busy <= 1'b1;
      commit_index <= 2'd0;
    end else if (commit_busy) begin
      commit_index <= commit_index + 2'd1;
      commit_busy <= commit_index != 2'd3;
    end
  end

  assign commit_write = commit_busy && 3'(commit_index) < commit_depth;

  // Write pointers and credits, or reset them at a link
  for (genvar n = 0; n < NODES; n++) begin : g_pointer
    assign pointer_write[n] = commit_write && commit_node[commit_index] == n;

    always_ff @(posedge clk) begin
      if (cfg_reset_pointer && cfg_target == n) begin
        node_pointer[n] <= 3'd7;
        node_credit[n] <= 4'd15;
      end else if (pointer_write[n]) begin
        node_pointer[n] <= commit_slot[commit_index];
        node_credit[n] <= commit_credit[commit_index];
      end
    end
  end

  // Node reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_return <= 1'b0;
    end else begin
      if (node_rd_valid) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      read_return <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (node_rd_valid) begin
      read_half <= node_rd_half;
      read_node <= node_rd_node;
    end
  end

  assign read_issue = read_pending && !walk_active && !cfg_owns;
  assign node_rd_done = read_return;
  assign node_rd_data = {8'd0, read_half ? data_hi[55:0] : data_lo[55:0]};

  // Configuration waits for the engine and the walker to drain, then holds the engine
  assign engine_hold = cfg_owns;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_kind <= cfg_op;
      cfg_word <= cfg_data;
    end
  end

  // Fields of the command word
  always_comb begin
    cfg_target = cfg_word[6:0];
    cfg_parent = cfg_word[13:7];
    cfg_slot = cfg_word[16:14];
    cfg_named = {1'b0, 1'b0, cfg_word[6:0]};
    cfg_half = cfg_word[56];
    if (cfg_kind == OP_QUEUE) begin
      cfg_parent = cfg_word[15:9];
      cfg_slot = cfg_word[18:16];
      cfg_named = {1'b1, cfg_word[7:0]};
    end else if (cfg_kind == OP_NODE_SET) begin
      cfg_target = cfg_word[63:57];
    end
  end

  assign cfg_set_slot = {cfg_half, cfg_index};

  always_comb begin
    cfg_next = cfg_state;
    case (cfg_state)
      CFG_IDLE: begin
        if (cfg_valid) begin
          cfg_next = CFG_DRAIN;
        end
      end
      CFG_DRAIN: begin
        if (fifo_empty && !qev_valid && !y_valid && !z_valid && !walk_active && !leaf_valid && !commit_busy && !read_pending && !read_return) begin
          cfg_next = CFG_START;
        end
      end
      CFG_START: begin
        if (cfg_kind == OP_NODE_SET) begin
          cfg_next = CFG_SET_DATA;
        end else if (cfg_refused || cfg_link_root || cfg_unlink_queue) begin
          cfg_next = CFG_DONE;
        end else begin
          cfg_next = CFG_LINK_DATA;
        end
      end
      CFG_LINK_DATA: begin
        cfg_next = CFG_DONE;
      end
      CFG_SET_DATA: begin
        cfg_next = CFG_SET_LOOKUP;
      end
      CFG_SET_LOOKUP: begin
        if (cfg_step == 3'd7) begin
          cfg_next = CFG_SET_INJECT;
        end
      end
      CFG_SET_INJECT: begin
        if (x_fire && cfg_index == 2'd3) begin
          cfg_next = CFG_FLUSH;
        end
      end
      CFG_FLUSH: begin
        if (!y_valid && !z_valid) begin
          cfg_next = CFG_DONE;
        end
      end
      default: begin
        cfg_next = CFG_IDLE;
      end
    endcase
  end

  assign cfg_refused = cfg_kind == OP_NODE_LINK && node_eligible[cfg_target];

  // Keep the decoded state in registers of its own, because it selects the engine's lookups
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_state <= CFG_IDLE;
      cfg_busy <= 1'b0;
      cfg_owns <= 1'b0;
      x_inject <= 1'b0;
      cfg_lookup <= 1'b0;
    end else begin
      cfg_state <= cfg_next;
      cfg_busy <= cfg_next != CFG_IDLE;
      cfg_owns <= cfg_next != CFG_IDLE && cfg_next != CFG_DRAIN;
      x_inject <= cfg_next == CFG_SET_INJECT;
      cfg_lookup <= cfg_next == CFG_SET_LOOKUP;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_index <= 2'd0;
      cfg_err <= 4'd0;
    end else if (cfg_state == CFG_START) begin
      cfg_index <= 2'd0;
      cfg_err <= cfg_refused ? 4'd3 : 4'd0;
    end else if (x_inject && x_fire) begin
      cfg_index <= cfg_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_state == CFG_SET_DATA) begin
      cfg_step <= 3'd0;
    end else if (cfg_lookup) begin
      cfg_step <= cfg_step + 3'd1;
    end
  end

  assign cfg_done = cfg_state == CFG_DONE;

  // Read the parent or the node, then write the new half
  assign cfg_read = cfg_state == CFG_START && !cfg_refused && !cfg_link_root && !cfg_unlink_queue;
  assign cfg_write = cfg_state == CFG_SET_DATA;

  always_ff @(posedge clk) begin
    if (cfg_state == CFG_SET_DATA) begin
      cfg_old_children <= cfg_half ? data_hi[35:0] : data_lo[35:0];
    end
  end

  // Look up the old, then the new child of each slot of the written half, and apply the result a cycle later
  assign cfg_next_slot = cfg_step[2:1] + 2'd1;
  assign cfg_next_child = cfg_step[0] ? cfg_old_children[9*cfg_next_slot +: 9] : cfg_word[9*cfg_step[2:1] +: 9];

  always_ff @(posedge clk) begin
    if (cfg_state == CFG_SET_DATA) begin
      cfg_child <= cfg_half ? data_hi[8:0] : data_lo[8:0];
    end else if (cfg_lookup) begin
      cfg_child <= cfg_next_child;
    end
  end

  // Take a node child numbered 128 or more as naming no node, which also keeps its slot ineligible and every
  // attached bit unchanged
  assign cfg_child_linked = cfg_child[8] ? queue_linked[cfg_child[7:0]] : !cfg_child[7] && node_linked[cfg_child[6:0]];
  assign cfg_child_parent = cfg_child[8] ? x_parent1 : x_parent2;
  assign cfg_child_slot = cfg_child[8] ? x_slot1 : x_slot2;
  assign cfg_child_eligible = cfg_child[8] ? hp_nonempty : node_eligible[cfg_child[6:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= cfg_lookup;
    end
  end

  always_ff @(posedge clk) begin
    apply_set <= cfg_step[0];
    apply_slot <= cfg_step[2:1];
    apply_linked <= cfg_child_linked;
    apply_parent <= cfg_child_parent;
    apply_parent_slot <= cfg_child_slot;
    apply_eligible <= cfg_child_eligible;
    apply_child <= cfg_child;
  end

  assign apply_match = apply_linked && apply_parent == cfg_target && apply_parent_slot == {cfg_half, apply_slot};
  assign cfg_clear_attached = apply_valid && !apply_set && apply_match;
  assign cfg_set_attached = apply_valid && apply_set && apply_match;

  always_ff @(posedge clk) begin
    if (apply_valid && apply_set) begin
      cfg_values[apply_slot] <= apply_match && apply_eligible;
    end
  end

  // Link changes
  assign cfg_link_root = cfg_kind == OP_NODE_LINK && cfg_word[17];
  assign cfg_unlink_queue = cfg_kind == OP_QUEUE && cfg_word[8];
  assign cfg_link_node = cfg_kind == OP_NODE_LINK && cfg_state == CFG_LINK_DATA;
  assign cfg_link_queue = cfg_kind == OP_QUEUE && cfg_state == CFG_LINK_DATA;
  assign cfg_reset_pointer = cfg_kind == OP_NODE_LINK && (cfg_state == CFG_LINK_DATA ||
                             (cfg_state == CFG_START && cfg_link_root && !cfg_refused));

  // Find whether the parent's slot names the child being linked
  for (genvar s = 0; s < 4; s++) begin : g_parent_children
    assign parent_children[s] = data_lo[9*s +: 9];
    assign parent_children[s+4] = data_hi[9*s +: 9];
  end

  assign link_named = parent_children[cfg_slot] == cfg_named;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_link
    always_ff @(posedge clk) begin
      if (rst) begin
        queue_linked[q] <= 1'b0;
        queue_attached[q] <= 1'b0;
      end else if (cfg_link_queue && cfg_word[7:0] == q) begin
        queue_linked[q] <= 1'b1;
        queue_attached[q] <= link_named;
      end else if (cfg_state == CFG_START && cfg_unlink_queue && cfg_word[7:0] == q) begin
        queue_linked[q] <= 1'b0;
        queue_attached[q] <= 1'b0;
      end else if (cfg_clear_attached && apply_child[8] && apply_child[7:0] == q) begin
        queue_attached[q] <= 1'b0;
      end else if (cfg_set_attached && apply_child[8] && apply_child[7:0] == q) begin
        queue_attached[q] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_link_queue && cfg_word[7:0] == q) begin
        queue_parent[q] <= cfg_parent;
        queue_slot[q] <= cfg_slot;
      end
    end
  end

  for (genvar n = 0; n < NODES; n++) begin : g_node_link
    always_ff @(posedge clk) begin
      if (rst) begin
        node_linked[n] <= 1'b0;
        node_attached[n] <= 1'b0;
      end else if (cfg_link_node && cfg_target == n) begin
        node_linked[n] <= 1'b1;
        node_attached[n] <= link_named;
      end else if (cfg_reset_pointer && cfg_link_root && cfg_target == n) begin
        node_linked[n] <= 1'b0;
        node_attached[n] <= 1'b0;
      end else if (cfg_clear_attached && !apply_child[8] && apply_child[6:0] == n) begin
        node_attached[n] <= 1'b0;
      end else if (cfg_set_attached && !apply_child[8] && apply_child[6:0] == n) begin
        node_attached[n] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_link_node && cfg_target == n) begin
        node_parent[n] <= cfg_parent;
        node_slot[n] <= cfg_slot;
      end
    end
  end

  // A node is the root of one class at most, and a linked child of none
  for (genvar c = 0; c < CLASSES; c++) begin : g_root
    always_ff @(posedge clk) begin
      if (rst) begin
        root_valid[c] <= 1'b0;
      end else if (cfg_reset_pointer && cfg_link_root && cfg_word[19:18] == c) begin
        root_valid[c] <= 1'b1;
        root_node[c] <= cfg_target;
      end else if (cfg_reset_pointer && root_node[c] == cfg_target) begin
        root_valid[c] <= 1'b0;
      end
    end
  end

  // Select the walker's next level last, because it arrives late. It never meets the other accesses.
  always_comb begin
    sram_access_lo = 1'b0;
    sram_access_hi = 1'b0;
    sram_write_lo = 1'b0;
    sram_write_hi = 1'b0;
    early_address = start_node;
    sram_write_data = {8'd0, cfg_word[55:0]};
    if (cfg_read) begin
      sram_access_lo = 1'b1;
      sram_access_hi = 1'b1;
      early_address = (cfg_kind == OP_NODE_SET) ? cfg_target : cfg_parent;
    end else if (cfg_write) begin
      sram_access_lo = !cfg_half;
      sram_access_hi = cfg_half;
      sram_write_lo = !cfg_half;
      sram_write_hi = cfg_half;
      early_address = cfg_target;
    end else if (read_issue) begin
      sram_access_lo = 1'b1;
      sram_access_hi = 1'b1;
      early_address = read_node;
    end else if ((dirty_start && !start_rootless) || fresh_read || descend_read) begin
      sram_access_lo = 1'b1;
      sram_access_hi = 1'b1;
    end
  end

  assign sram_address = descend_read ? walk_child[6:0] : early_address;

endmodule
