// Top-level testbench of mimo_det
module mimo_det_tb;

  // Interface figures
  localparam int BUFFER_ENTRIES = 10;
  localparam int VALID_EDGE = 34;
  localparam int ACCEPT_SPACING = 4;
  localparam int SYMBOL_CYCLES = 6975;
  localparam int RESET_CYCLES = 16;
  localparam int PREP_CYCLES = 128;

  // The symbol period starts on a fixed edge so that the full, half and
  // idle runs share one power window.
  localparam longint SYMBOL_START = 16384;
  localparam int POWER_UP_EDGES = 3;

  // Bench limits
  localparam int AXI_TIMEOUT = 64;
  localparam int AT_ONCE_CYCLES = 4;
  localparam int MAX_GROUPS = 2048;
  localparam int MAX_SUBCARRIERS = 8192;

  // Register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] PREP_ADDR = 12'h030;
  localparam logic [11:0] SWAP_ADDR = 12'h034;
  localparam logic [11:0] STAGING_ADDR [6] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024};
  localparam logic [31:0] ID_VALUE = 32'h4D49_4D4F;
  localparam logic [31:0] STAGING_BITS = 32'h0FFF_0FFF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int CORE_RESET = 0;
  localparam int CORE_WAS_RESET = 1;
  localparam int PREP_BUSY = 2;
  localparam int SWAP_PENDING = 3;
  localparam int TABLE_VALID = 4;
  localparam int ACTIVE_TABLE = 5;
  localparam int BIST_ACTIVE = 6;

  // Ports
  logic clk;
  logic rst_n;
  logic axi_aclk;
  logic axi_aresetn;
  logic sc_valid;
  logic sc_ready;
  logic [47:0] sc_sample;
  logic [9:0] sc_tone;
  logic [3:0] sc_qam;
  logic [1:0] mac_slot;
  logic llr_valid;
  logic llr_ready;
  logic [95:0] llr_data;
  logic [4:0] llr_count;
  logic [9:0] llr_tone;
  logic [95:0] tx_in;
  logic [95:0] tx_out;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic bist_en;
  logic [7:0] bist_addr;
  logic [63:0] bist_wdata;
  logic [63:0] bist_wmask;
  logic [5:0] bist_men;
  logic [5:0] bist_wen;
  logic [5:0] bist_ren;
  logic [63:0] bist_rdata;
  logic scan_en;
  logic scan_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  mimo_det dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .sc_valid      (sc_valid),
    .sc_ready      (sc_ready),
    .sc_sample     (sc_sample),
    .sc_tone       (sc_tone),
    .sc_qam        (sc_qam),
    .mac_slot      (mac_slot),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_count     (llr_count),
    .llr_tone      (llr_tone),
    .tx_in         (tx_in),
    .tx_out        (tx_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bist_en       (bist_en),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_wmask    (bist_wmask),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_rdata    (bist_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control
  string test_name = "workload";
  int seed = 1;
  bit failed = 0;
  longint watchdog_cycles = 200000;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, edge_count);
    end
    failed = 1;
    $finish;
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", edge_count, text);
  endtask

  // Clocks
  realtime period_ns = 6.667;
  realtime drive_ns = 1.111;
  realtime axi_edge_time = -1.0;
  longint edge_count = 0;
  longint axi_edge_count = 0;
  bit clocks_held = 0;

  // The register clock toggles on every core rising edge, so its rising edges
  // land exactly on every other core edge.
  task automatic run_clocks();
    int period_ps;
    int high_ps;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 0;
    axi_aclk = 0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      while (clocks_held) #(period_ps / 1000.0);
      edge_count++;
      if (!axi_aclk) begin
        axi_edge_count++;
        axi_edge_time = $realtime;
      end
      clk = 1;
      axi_aclk = !axi_aclk;
      #(high_ps / 1000.0);
      clk = 0;
    end
  endtask

  // Inputs change at the drive point, a sixth of a period after an edge, and
  // outputs are judged at the sample point a sixth later. Register-side
  // outputs are sampled after the core edge that falls inside their cycle.
  task automatic next_edge();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_edge();
  endtask

  task automatic wait_until_edge(input longint target);
    while (edge_count < target) next_edge();
  endtask

  task automatic axi_next();
    @(posedge axi_aclk);
    #(drive_ns);
  endtask

  task automatic axi_sync();
    realtime offset;
    offset = $realtime - axi_edge_time - drive_ns;
    if (offset > 0.001 || offset < -0.001) axi_next();
  endtask

  task automatic axi_sample();
    #(period_ns + drive_ns);
  endtask

  // Vector cases
  typedef struct {
    string name;
    int group_base;
    int group_count;
    int sub_base;
    int sub_count;
  } case_t;

  logic [151:0] group_line [MAX_GROUPS];
  logic [167:0] table_line [MAX_GROUPS];
  logic [71:0] subcarrier_line [MAX_SUBCARRIERS];
  logic [111:0] expect_line [MAX_SUBCARRIERS];
  logic [31:0] count_line [2];
  case_t cases [$];
  int groups_loaded = 0;
  int subcarriers_loaded = 0;

  task automatic load_case(input string name, output int id);
    string folder;
    case_t loaded;
    folder = {"tests/cases/", name, "/"};
    count_line[0] = '1;
    count_line[1] = '1;
    $readmemh({folder, "count.hex"}, count_line);
    loaded.name = name;
    loaded.group_base = groups_loaded;
    loaded.group_count = count_line[0];
    loaded.sub_base = subcarriers_loaded;
    loaded.sub_count = count_line[1];
    if (count_line[0] == '1 || count_line[1] == '1 || count_line[0] == 0
        || loaded.group_base + loaded.group_count >= MAX_GROUPS
        || loaded.sub_base + loaded.sub_count >= MAX_SUBCARRIERS) begin
      fail($sformatf("%scount.hex gives %0d groups and %0d subcarriers", folder, count_line[0], count_line[1]));
    end

    // All-ones lines mark what the files did not fill
    for (int i = 0; i <= loaded.group_count; i++) begin
      group_line[loaded.group_base + i] = '1;
      table_line[loaded.group_base + i] = '1;
    end
    for (int i = 0; i <= loaded.sub_count; i++) begin
      subcarrier_line[loaded.sub_base + i] = '1;
      expect_line[loaded.sub_base + i] = '1;
    end
    $readmemh({folder, "groups.hex"}, group_line, loaded.group_base);
    $readmemh({folder, "tables.hex"}, table_line, loaded.group_base);
    if (loaded.sub_count != 0) begin
      $readmemh({folder, "subcarriers.hex"}, subcarrier_line, loaded.sub_base);
      $readmemh({folder, "expected.hex"}, expect_line, loaded.sub_base);
    end

    // Line checks
    if (group_line[loaded.group_base + loaded.group_count] != '1
        || table_line[loaded.group_base + loaded.group_count] != '1
        || subcarrier_line[loaded.sub_base + loaded.sub_count] != '1
        || expect_line[loaded.sub_base + loaded.sub_count] != '1) begin
      fail({folder, ": a file holds more lines than count.hex gives"});
    end
    for (int i = loaded.group_base; i < loaded.group_base + loaded.group_count; i++) begin
      if (group_line[i] == '1 || table_line[i][159] !== 1'b0 || table_line[i][167:160] !== group_line[i][151:144]) begin
        fail($sformatf("%s: groups.hex or tables.hex line %0d is missing or unreadable", folder, i - loaded.group_base + 1));
      end
    end
    for (int i = loaded.sub_base; i < loaded.sub_base + loaded.sub_count; i++) begin
      logic [71:0] sub;
      logic [111:0] expected;
      int count;
      sub = subcarrier_line[i];
      expected = expect_line[i];
      count = 2 * (int'(sub[65:64]) + int'(sub[67:66]) + 2);
      if (sub[69:68] !== 2'b00 || sub[63:58] !== 6'b0 || expected[111] !== 1'b0
          || int'(expected[110:106]) != count || expected[105:96] !== sub[57:48]) begin
        fail($sformatf("%s: subcarriers.hex or expected.hex line %0d is missing or inconsistent", folder, i - loaded.sub_base + 1));
      end
    end

    groups_loaded += loaded.group_count + 1;
    subcarriers_loaded += loaded.sub_count + 1;
    cases.push_back(loaded);
    id = cases.size() - 1;
    note($sformatf("case %s: %0d groups, %0d subcarriers", name, loaded.group_count, loaded.sub_count));
  endtask

  function automatic logic [7:0] group_entry(input int line);
    return group_line[line][151:144];
  endfunction

  function automatic logic [31:0] staging_value(input int line, input int index);
    logic [11:0] low_field;
    logic [11:0] high_field;
    low_field = group_line[line][143 - 24 * index -: 12];
    high_field = group_line[line][131 - 24 * index -: 12];
    return {4'b0, high_field, 4'b0, low_field};
  endfunction

  function automatic logic [63:0] table_word(input int line, input int part);
    case (part)
      0: return table_line[line][159:96];
      1: return {16'b0, table_line[line][95:48]};
      default: return {16'b0, table_line[line][47:0]};
    endcase
  endfunction

  function automatic logic [7:0] subcarrier_entry(input int line);
    return {subcarrier_line[line][71:70], subcarrier_line[line][57:52]};
  endfunction

  // Subcarrier source
  typedef struct {
    logic [47:0] sample;
    logic [9:0] tone;
    logic [3:0] qam;
    logic [1:0] slot;
    logic [4:0] count;
    logic [9:0] tone_out;
    logic [95:0] data;
    int case_id;
    int line;
    int lead;
  } subcarrier_t;

  typedef struct {
    subcarrier_t item;
    longint accept_edge;
  } outstanding_t;

  subcarrier_t source_queue [$];
  outstanding_t expect_queue [$];
  bit source_idle = 1;
  bit source_gaps = 0;
  bit source_flush = 0;
  longint previous_accept_edge = -1;
  longint first_accept_edge = -1;
  longint last_accept_edge = -1;
  longint slot_change_edge = -1;
  int accepted_total = 0;
  int spacing_min = 1000000;
  int spacing_max = 0;
  int outstanding_peak = 0;

  function automatic subcarrier_t make_item(input int case_id, input int index, input int lead = -1);
    subcarrier_t item;
    int line;
    line = cases[case_id].sub_base + index;
    item.sample = subcarrier_line[line][47:0];
    item.tone = subcarrier_line[line][57:48];
    item.qam = subcarrier_line[line][67:64];
    item.slot = subcarrier_line[line][71:70];
    item.count = expect_line[line][110:106];
    item.tone_out = expect_line[line][105:96];
    item.data = expect_line[line][95:0];
    item.case_id = case_id;
    item.line = index + 1;
    item.lead = lead;
    return item;
  endfunction

  task automatic queue_case(input int case_id);
    for (int i = 0; i < cases[case_id].sub_count; i++) source_queue.push_back(make_item(case_id, i));
  endtask

  task automatic record_accept(input subcarrier_t item, input longint accept_edge);
    outstanding_t entry;
    int spacing;
    entry.item = item;
    entry.accept_edge = accept_edge;
    expect_queue.push_back(entry);
    if (previous_accept_edge > core_reset_edge) begin
      spacing = int'(accept_edge - previous_accept_edge);
      if (spacing < ACCEPT_SPACING) begin
        fail($sformatf("accepts at edges %0d and %0d are %0d cycles apart, less than %0d",
                       previous_accept_edge, accept_edge, spacing, ACCEPT_SPACING));
      end
      if (spacing < spacing_min) spacing_min = spacing;
      if (spacing > spacing_max) spacing_max = spacing;
    end
    if (accept_edge > core_reset_edge && expect_queue.size() > BUFFER_ENTRIES) begin
      fail($sformatf("%0d subcarriers outstanding, the buffer holds %0d", expect_queue.size(), BUFFER_ENTRIES));
    end
    if (expect_queue.size() > outstanding_peak) outstanding_peak = expect_queue.size();
    if (first_accept_edge < 0) first_accept_edge = accept_edge;
    last_accept_edge = accept_edge;
    previous_accept_edge = accept_edge;
    accepted_total++;
  endtask

  // Lead -1 moves mac_slot with the data, lead 0 moves it onto the accept
  // edge, and lead n moves it n edges before the accept.
  task automatic send_subcarrier(input subcarrier_t item);
    bit fire;
    fire = 0;
    if (item.lead > 0 && mac_slot != item.slot) begin
      sc_valid = 0;
      #(drive_ns);
      while (sc_ready !== 1'b1) begin
        next_edge();
        if (source_flush) return;
        #(drive_ns);
      end
      mac_slot = item.slot;
      slot_change_edge = edge_count + 1;
      repeat (item.lead) next_edge();
    end
    sc_valid = 1;
    sc_sample = item.sample;
    sc_tone = item.tone;
    sc_qam = item.qam;
    if (item.lead < 0 && mac_slot != item.slot) begin
      mac_slot = item.slot;
      slot_change_edge = edge_count + 1;
    end
    do begin
      #(drive_ns);
      if (source_flush) begin
        sc_valid = 0;
        return;
      end
      if (item.lead == 0 && mac_slot != item.slot && sc_ready === 1'b1) begin
        mac_slot = item.slot;
        slot_change_edge = edge_count + 1;
      end
      // The core's reset takes POWER_UP_EDGES edges to act, and a transfer
      // before then meets power-up state, so it is not counted.
      fire = sc_ready === 1'b1 && mac_slot == item.slot && edge_count >= POWER_UP_EDGES;
      next_edge();
    end while (!fire);
    record_accept(item, edge_count);
  endtask

  initial begin : source
    subcarrier_t item;
    sc_valid = 0;
    sc_sample = '0;
    sc_tone = '0;
    sc_qam = '0;
    mac_slot = '0;
    next_edge();
    forever begin
      if (source_flush) begin
        source_queue.delete();
        source_flush = 0;
      end
      if (source_queue.size() != 0 && !(source_gaps && $urandom_range(0, 3) == 0)) begin
        item = source_queue.pop_front();
        source_idle = 0;
        send_subcarrier(item);
      end else begin
        sc_valid = 0;
        if (source_gaps) sc_sample = {$urandom(), $urandom()};
        source_idle = source_queue.size() == 0;
        next_edge();
      end
    end
  end

  task automatic wait_source_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (source_queue.size() != 0 || !source_idle) begin
      next_edge();
      if (++waited > limit) fail("the source could not deliver its subcarriers");
    end
  endtask

  task automatic wait_drain(input int limit = 40000);
    int waited;
    waited = 0;
    while (source_queue.size() != 0 || !source_idle || expect_queue.size() != 0) begin
      next_edge();
      if (++waited > limit) begin
        fail($sformatf("%0d subcarriers queued and %0d outputs outstanding after %0d cycles",
                       source_queue.size(), expect_queue.size(), limit));
      end
    end
  endtask

  task automatic stop_source();
    source_flush = 1;
    while (source_flush || !source_idle) next_edge();
  endtask

  // LLR sink and scoreboard
  bit sink_random = 0;
  int sink_ready_percent = 100;
  bit sink_stall = 0;
  bit sink_fire = 0;
  bit head_seen = 0;
  logic [110:0] head_value;
  longint ready_low_edge = -1;
  longint last_transfer_edge = -1;
  int outputs_checked = 0;
  int outputs_dropped = 0;
  int latency_max = 0;

  task automatic check_output(input longint transfer_edge);
    outstanding_t head;
    logic [110:0] expected;
    int latency;
    head = expect_queue.pop_front();
    head_seen = 0;
    expected = {head.item.count, head.item.tone_out, head.item.data};
    if (head_value !== expected) begin
      fail($sformatf("output for %s subcarrier %0d (tone %0d, accepted at edge %0d): expected count %0d tone %0d data %h, got count %0d tone %0d data %h",
                     cases[head.item.case_id].name, head.item.line, head.item.tone, head.accept_edge,
                     expected[110:106], expected[105:96], expected[95:0],
                     head_value[110:106], head_value[105:96], head_value[95:0]));
    end
    latency = int'(transfer_edge - head.accept_edge);
    if (latency > latency_max) latency_max = latency;
    last_transfer_edge = transfer_edge;
    outputs_checked++;
  endtask

  task automatic watch_output();
    outstanding_t head;
    logic [110:0] value;
    if (edge_count >= core_reset_edge) begin
      while (expect_queue.size() != 0 && expect_queue[0].accept_edge <= core_reset_edge) begin
        void'(expect_queue.pop_front());
        head_seen = 0;
        outputs_dropped++;
      end
    end
    sink_fire = 0;
    if (edge_count < POWER_UP_EDGES) return;
    if (llr_valid !== 1'b1) begin
      if (head_seen) fail("llr_valid fell before its output was taken");
      return;
    end
    if (expect_queue.size() == 0) fail("llr_valid is high with no subcarrier outstanding");
    value = {llr_count, llr_tone, llr_data};
    head = expect_queue[0];
    if (!head_seen) begin
      head_seen = 1;
      head_value = value;
      if (edge_count < head.accept_edge + VALID_EDGE
          || (ready_low_edge < head.accept_edge && edge_count != head.accept_edge + VALID_EDGE)) begin
        fail($sformatf("llr_valid for %s subcarrier %0d (tone %0d) rose at edge %0d, %0d edges after its accept edge %0d, expected %0d",
                       cases[head.item.case_id].name, head.item.line, head.item.tone, edge_count,
                       edge_count - head.accept_edge, head.accept_edge, VALID_EDGE));
      end
    end else if (value !== head_value) begin
      fail("llr_count, llr_tone or llr_data changed while the output was held");
    end
    sink_fire = llr_ready === 1'b1;
  endtask

  initial begin : sink
    llr_ready = 0;
    forever begin
      next_edge();
      if (sink_fire) check_output(edge_count);
      llr_ready = !sink_stall && (!sink_random || $urandom_range(0, 99) < sink_ready_percent);
      if (!llr_ready) ready_low_edge = edge_count + 1;
      #(drive_ns);
      watch_output();
    end
  end

  // Core-side monitor and pass-through
  longint core_reset_edge = POWER_UP_EDGES;
  bit swap_issued = 0;
  longint no_table_edge = POWER_UP_EDGES;
  longint ready_rise_edge = -1;
  bit bist_en_sampled = 0;
  logic [95:0] tx_state = 96'h1;
  logic [95:0] tx_history [4];

  initial begin : core_monitor
    tx_in = '0;
    forever begin
      next_edge();
      tx_state = {tx_state[94:0], tx_state[95] ^ tx_state[93] ^ tx_state[48] ^ tx_state[46]};
      tx_in = tx_state;
      tx_history[(edge_count + 1) % 4] = tx_state;
      #(drive_ns);
      if (edge_count >= 4 && tx_out !== tx_history[(edge_count - 1) % 4]) begin
        fail($sformatf("tx_out is %h, expected %h from two cycles earlier", tx_out, tx_history[(edge_count - 1) % 4]));
      end
      if (edge_count >= POWER_UP_EDGES && sc_ready !== 1'b0) begin
        if (ready_rise_edge < 0) ready_rise_edge = edge_count;
        if (!swap_issued && edge_count >= no_table_edge) fail("sc_ready is high with no table in use");
        if (bist_en_sampled) fail("sc_ready is high in the cycle after an edge with bist_en high");
        if (!rst_n && edge_count >= core_reset_edge) fail("sc_ready is high with the core in reset");
      end
      bist_en_sampled = bist_en;
      if (edge_count > watchdog_cycles) fail("watchdog expired");
    end
  end

  // AXI4-Lite protocol monitor
  longint register_quiet_edge = POWER_UP_EDGES;
  int writes_open = 0;
  int reads_open = 0;
  int addresses_accepted = 0;
  int data_accepted = 0;

  initial begin : axi_monitor
    bit b_held;
    bit r_held;
    logic [1:0] b_value;
    logic [33:0] r_value;
    b_held = 0;
    r_held = 0;
    forever begin
      axi_next();
      axi_sample();
      if (!axi_aresetn) begin
        writes_open = 0;
        reads_open = 0;
        addresses_accepted = 0;
        data_accepted = 0;
        b_held = 0;
        r_held = 0;
        if (axi_edge_count >= register_quiet_edge
            && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
          fail("the register port handshakes while the register domain is in reset");
        end
        continue;
      end
      if (axi_edge_count < register_quiet_edge) continue;

      if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_value)) fail("a write response changed before it was taken");
      if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_value)) fail("a read response changed before it was taken");
      if (s_axi_bvalid === 1'b1 && writes_open == 0) fail("bvalid with no write outstanding");
      if (s_axi_rvalid === 1'b1 && reads_open == 0) fail("rvalid with no read outstanding");
      b_held = s_axi_bvalid && !s_axi_bready;
      r_held = s_axi_rvalid && !s_axi_rready;
      b_value = s_axi_bresp;
      r_value = {s_axi_rresp, s_axi_rdata};

      if (s_axi_awvalid && s_axi_awready) addresses_accepted++;
      if (s_axi_wvalid && s_axi_wready) data_accepted++;
      while (addresses_accepted > 0 && data_accepted > 0) begin
        addresses_accepted--;
        data_accepted--;
        writes_open++;
      end
      if (s_axi_bvalid && s_axi_bready) writes_open--;
      if (s_axi_arvalid && s_axi_arready) reads_open++;
      if (s_axi_rvalid && s_axi_rready) reads_open--;
    end
  end

  // AXI4-Lite master
  bit axi_random = 0;
  bit axi_completed;
  logic [1:0] axi_response;
  logic [31:0] axi_read_data;
  longint axi_start_edge;
  longint axi_response_edge;
  int axi_cycles;

  task automatic axi_idle_pins();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endtask

  // A register reset drops the transfer, which then ends with
  // axi_completed low. A response that arrives while axi_aresetn is low is
  // ignored, as a master in reset would.
  task automatic axi_transfer(input bit is_write, input logic [11:0] address,
                              input logic [31:0] data, input logic [3:0] strobe);
    int address_delay;
    int data_delay;
    int ready_delay;
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    address_delay = 0;
    data_delay = 0;
    ready_delay = 0;
    if (axi_random) begin
      address_delay = $urandom_range(0, 2);
      data_delay = $urandom_range(0, 2);
      ready_delay = $urandom_range(0, 3);
    end
    address_done = 0;
    data_done = !is_write;
    axi_completed = 0;
    axi_response = 2'bxx;
    axi_read_data = 'x;
    axi_sync();
    axi_start_edge = edge_count;
    axi_cycles = 0;
    forever begin
      if (!axi_aresetn) begin
        axi_idle_pins();
        return;
      end
      if (is_write) begin
        s_axi_awvalid = !address_done && axi_cycles >= address_delay;
        s_axi_awaddr = address;
        s_axi_wvalid = !data_done && axi_cycles >= data_delay;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_bready = axi_cycles >= ready_delay;
      end else begin
        s_axi_arvalid = !address_done && axi_cycles >= address_delay;
        s_axi_araddr = address;
        s_axi_rready = axi_cycles >= ready_delay;
      end
      axi_sample();
      if (is_write) begin
        address_fire = s_axi_awvalid && s_axi_awready;
        data_fire = s_axi_wvalid && s_axi_wready;
        response_fire = s_axi_bvalid && s_axi_bready;
        if (response_fire && !(address_done && data_done)) fail("bvalid before the write address and data were taken");
        axi_response = s_axi_bresp;
      end else begin
        address_fire = s_axi_arvalid && s_axi_arready;
        data_fire = 0;
        response_fire = s_axi_rvalid && s_axi_rready;
        if (response_fire && !address_done) fail("rvalid before the read address was taken");
        axi_response = s_axi_rresp;
        axi_read_data = s_axi_rdata;
      end
      axi_next();
      axi_cycles++;
      if (!axi_aresetn) begin
        axi_idle_pins();
        return;
      end
      if (address_fire) address_done = 1;
      if (data_fire) data_done = 1;
      if (response_fire) begin
        axi_completed = 1;
        axi_response_edge = edge_count;
        axi_idle_pins();
        return;
      end
      if (axi_cycles > AXI_TIMEOUT) fail($sformatf("no response to the %s of 0x%03h", is_write ? "write" : "read", address));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_transfer(1, address, data, strobe);
  endtask

  task automatic axi_read(input logic [11:0] address);
    axi_transfer(0, address, '0, '0);
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      2'b01: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] response);
    axi_write(address, data, strobe);
    if (!axi_completed) fail($sformatf("write of 0x%03h dropped", address));
    if (axi_response !== response) begin
      fail($sformatf("write of %h to 0x%03h with strobes %b answered %s, expected %s",
                     data, address, strobe, response_name(axi_response), response_name(response)));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [1:0] response, input logic [31:0] value,
                             input logic [31:0] mask = '1);
    axi_read(address);
    if (!axi_completed) fail($sformatf("read of 0x%03h dropped", address));
    if (axi_response !== response) begin
      fail($sformatf("read of 0x%03h answered %s, expected %s", address, response_name(axi_response), response_name(response)));
    end
    if ((axi_read_data & mask) !== (value & mask)) begin
      fail($sformatf("read of 0x%03h gave %h, expected %h (mask %h)", address, axi_read_data, value, mask));
    end
  endtask

  // Write and read presented in the same cycle
  longint pair_write_edge;
  longint pair_read_edge;

  task automatic axi_write_and_read(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit write_done;
    bit read_done;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int cycles;
    address_done = 0;
    data_done = 0;
    read_address_done = 0;
    write_done = 0;
    read_done = 0;
    cycles = 0;
    axi_sync();
    while (!(write_done && read_done)) begin
      s_axi_awvalid = !address_done;
      s_axi_awaddr = address;
      s_axi_wvalid = !data_done;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = !read_address_done;
      s_axi_araddr = address;
      s_axi_bready = !write_done;
      s_axi_rready = !read_done;
      axi_sample();
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      b_fire = s_axi_bvalid && s_axi_bready;
      r_fire = s_axi_rvalid && s_axi_rready;
      if (b_fire) write_response = s_axi_bresp;
      if (r_fire) begin
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
      end
      axi_next();
      if (aw_fire) address_done = 1;
      if (w_fire) data_done = 1;
      if (ar_fire) read_address_done = 1;
      if (b_fire) begin
        write_done = 1;
        pair_write_edge = edge_count;
      end
      if (r_fire) begin
        read_done = 1;
        pair_read_edge = edge_count;
      end
      if (++cycles > AXI_TIMEOUT) fail("no response to a write and read presented together");
    end
    axi_idle_pins();
    if (write_response !== OKAY || read_response !== OKAY) fail("a write and read presented together did not both answer OKAY");
    if (read_data !== (data & STAGING_BITS)) begin
      fail($sformatf("read presented with a write to 0x%03h gave %h, expected the written %h", address, read_data, data & STAGING_BITS));
    end
    if (pair_write_edge > pair_read_edge) fail("the read presented with a write was answered before the write");
  endtask

  // Memory test port and the expected contents of the six macros
  typedef struct {
    logic [5:0] write_strobes;
    logic [5:0] read_strobes;
    logic [7:0] address;
    logic [63:0] data;
    logic [63:0] mask;
  } bist_op_t;

  bist_op_t bist_ops [$];
  logic [63:0] macro_word [6][256];
  logic [63:0] macro_other [6][256];
  bit macro_known [6][256];
  bit macro_either [6][256];
  int bist_reads_checked = 0;

  function automatic logic [63:0] width_mask(input int macro_index);
    return macro_index % 3 == 0 ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_FFFF_FFFF_FFFF;
  endfunction

  function automatic logic [63:0] pattern_word(input int macro_index, input int address, input int salt);
    logic [63:0] value;
    value = 64'h9E37_79B9_7F4A_7C15 * 64'(address + 256 * macro_index + 4096 * salt + 1);
    value = value ^ (value >> 29) ^ 64'(address << 40);
    return value & width_mask(macro_index);
  endfunction

  task automatic bist_begin();
    bist_en = 1;
    swap_issued = 0;
    no_table_edge = edge_count + 1;
    wait_cycles(4);
  endtask

  task automatic bist_end();
    wait_cycles(2);
    bist_en = 0;
    next_edge();
  endtask

  task automatic bist_queue_write(input int macro_index, input int address, input logic [63:0] data,
                                  input logic [63:0] mask = '1);
    bist_op_t op;
    op.write_strobes = 6'(1 << macro_index);
    op.read_strobes = 0;
    op.address = 8'(address);
    op.data = data;
    op.mask = mask;
    bist_ops.push_back(op);
  endtask

  task automatic bist_queue_read(input logic [5:0] strobes, input int address, input logic [63:0] data = '0,
                                 input logic [63:0] mask = '0);
    bist_op_t op;
    op.write_strobes = 0;
    op.read_strobes = strobes;
    op.address = 8'(address);
    op.data = data;
    op.mask = mask;
    bist_ops.push_back(op);
  endtask

  task automatic bist_queue_known(input logic [5:0] macros);
    for (int m = 0; m < 6; m++) begin
      if (macros[m]) begin
        for (int a = 0; a < 256; a++) begin
          if (macro_known[m][a]) bist_queue_read(6'(1 << m), a);
        end
      end
    end
  endtask

  // A read strobed in the cycle before edge k is judged in the cycle after
  // edge k + 2, three drive points later.
  localparam int BIST_READ_LATENCY = 3;
  localparam int BIST_SLOTS = BIST_READ_LATENCY + 1;

  task automatic bist_run();
    bist_op_t op;
    bit check [BIST_SLOTS];
    logic [5:0] strobes [BIST_SLOTS];
    logic [7:0] addresses [BIST_SLOTS];
    logic [63:0] expected [BIST_SLOTS];
    logic [63:0] alternative [BIST_SLOTS];
    int total;
    int slot;
    total = bist_ops.size() + BIST_READ_LATENCY;
    for (int i = 0; i < BIST_SLOTS; i++) check[i] = 0;
    for (int i = 0; i < total; i++) begin
      slot = i % BIST_SLOTS;
      check[slot] = 0;
      if (bist_ops.size() != 0) begin
        op = bist_ops.pop_front();
        bist_addr = op.address;
        bist_wdata = op.data;
        bist_wmask = op.mask;
        bist_men = op.write_strobes | op.read_strobes;
        bist_wen = op.write_strobes;
        bist_ren = op.read_strobes;
        if (op.read_strobes != 0) begin
          check[slot] = 1;
          strobes[slot] = op.read_strobes;
          addresses[slot] = op.address;
          expected[slot] = '0;
          alternative[slot] = '0;
          for (int m = 0; m < 6; m++) begin
            if (op.read_strobes[m]) begin
              if (!macro_known[m][op.address]) fail($sformatf("bench reads macro %0d word %0d with no expected value", m, op.address));
              expected[slot] |= macro_word[m][op.address];
              alternative[slot] |= macro_either[m][op.address] ? macro_other[m][op.address] : macro_word[m][op.address];
            end
          end
        end
        for (int m = 0; m < 6; m++) begin
          if (op.write_strobes[m]) begin
            logic [63:0] mask;
            mask = op.mask & width_mask(m);
            if (mask != width_mask(m) && !macro_known[m][op.address]) begin
              macro_known[m][op.address] = 0;
            end else begin
              macro_word[m][op.address] = (macro_word[m][op.address] & ~mask) | (op.data & mask);
              macro_other[m][op.address] = (macro_other[m][op.address] & ~mask) | (op.data & mask);
              macro_known[m][op.address] = 1;
              if (mask == width_mask(m)) macro_either[m][op.address] = 0;
            end
          end
        end
      end else begin
        bist_men = 0;
        bist_wen = 0;
        bist_ren = 0;
      end
      #(drive_ns);
      slot = (i + 1) % BIST_SLOTS;
      if (i >= BIST_READ_LATENCY && check[slot]) begin
        if (bist_rdata !== expected[slot] && bist_rdata !== alternative[slot]) begin
          fail($sformatf("bist_rdata for strobes %b at address %0d is %h, expected %h%s",
                         strobes[slot], addresses[slot], bist_rdata, expected[slot],
                         expected[slot] == alternative[slot] ? "" : $sformatf(" or %h", alternative[slot])));
        end
        for (int m = 0; m < 6; m++) begin
          if (strobes[slot] == 6'(1 << m)) begin
            macro_word[m][addresses[slot]] = bist_rdata;
            macro_either[m][addresses[slot]] = 0;
          end
        end
        bist_reads_checked++;
      end
      next_edge();
    end
    bist_men = 0;
    bist_wen = 0;
    bist_ren = 0;
  endtask

  task automatic bist_fill(input logic [5:0] macros, input int salt);
    for (int m = 0; m < 6; m++) begin
      if (macros[m]) begin
        for (int a = 0; a < 256; a++) bist_queue_write(m, a, pattern_word(m, a, salt));
      end
    end
    bist_run();
  endtask

  task automatic check_tables();
    bist_begin();
    bist_queue_known(6'b111111);
    bist_run();
    bist_end();
  endtask

  // What channel preparation leaves in a table entry. An aborted group may
  // leave each word old or new.
  task automatic model_entry(input int table_index, input logic [7:0] entry, input int line, input bit certain);
    for (int k = 0; k < 3; k++) begin
      int m;
      m = 3 * table_index + k;
      if (certain || !macro_known[m][entry]) begin
        macro_word[m][entry] = table_word(line, k);
        macro_known[m][entry] = certain;
        macro_either[m][entry] = 0;
      end else if (macro_word[m][entry] != table_word(line, k)) begin
        macro_other[m][entry] = table_word(line, k);
        macro_either[m][entry] = 1;
      end
    end
  endtask

  // Firmware steps
  logic [31:0] status_value;
  int shadow_table = 1;
  int staging_line = -1;

  task automatic read_status();
    expect_read(STATUS_ADDR, OKAY, '0, '0);
    status_value = axi_read_data;
    if (status_value[31:7] != 0) fail($sformatf("STATUS reads %h with reserved bits set", status_value));
    shadow_table = status_value[ACTIVE_TABLE] ? 0 : 1;
  endtask

  task automatic expect_status(input logic [31:0] value, input string when, input logic [31:0] mask = '1);
    read_status();
    if ((status_value & mask) !== value) fail($sformatf("STATUS reads %h %s, expected %h (mask %h)", status_value, when, value, mask));
  endtask

  task automatic wait_core_running();
    int polls;
    polls = 0;
    do begin
      read_status();
      if (++polls > 40) fail("STATUS.CORE_RESET stays set after rst_n was released");
    end while (status_value[CORE_RESET]);
  endtask

  task automatic wait_core_in_reset();
    int polls;
    polls = 0;
    do begin
      read_status();
      if (++polls > 40) fail("STATUS.CORE_RESET does not rise with rst_n low");
    end while (!status_value[CORE_RESET]);
  endtask

  task automatic wait_prep_idle();
    int polls;
    polls = 0;
    do begin
      read_status();
      if (++polls > 100) fail("STATUS.PREP_BUSY stays set");
    end while (status_value[PREP_BUSY]);
  endtask

  // Firmware clears the flag only once the reset or memory test is over
  task automatic clear_was_reset();
    int polls;
    polls = 0;
    do begin
      read_status();
      if (++polls > 40) fail($sformatf("STATUS reads %h, the core reset or memory test does not end", status_value));
    end while (status_value[CORE_RESET] || status_value[BIST_ACTIVE]);
    expect_write(STATUS_ADDR, 32'h2, 4'hF, OKAY);
    read_status();
    if (status_value[CORE_WAS_RESET]) fail($sformatf("STATUS reads %h after writing 1 to CORE_WAS_RESET", status_value));
  endtask

  task automatic write_staging(input int line);
    for (int k = 0; k < 6; k++) expect_write(STAGING_ADDR[k], staging_value(line, k), 4'hF, OKAY);
    staging_line = line;
  endtask

  task automatic start_prep(input logic [7:0] entry);
    int tries;
    tries = 0;
    forever begin
      axi_write(PREP_ADDR, {24'b0, entry});
      if (!axi_completed) fail("PREP write dropped");
      if (axi_response === OKAY) break;
      if (axi_response !== SLVERR) fail($sformatf("PREP write answered %s", response_name(axi_response)));
      if (++tries > 200) fail("PREP keeps answering SLVERR");
    end
  endtask

  task automatic program_lines(input int lines [$]);
    read_status();
    for (int i = 0; i < lines.size(); i++) begin
      write_staging(lines[i]);
      start_prep(group_entry(lines[i]));
      model_entry(shadow_table, group_entry(lines[i]), lines[i], 1);
    end
    wait_prep_idle();
  endtask

  task automatic program_case(input int case_id);
    int lines [$];
    for (int i = 0; i < cases[case_id].group_count; i++) lines.push_back(cases[case_id].group_base + i);
    program_lines(lines);
  endtask

  task automatic request_swap();
    swap_issued = 1;
    expect_write(SWAP_ADDR, 32'h1, 4'hF, OKAY);
  endtask

  // With no table in use a swap takes effect at once
  task automatic swap_now();
    logic previous;
    int polls;
    read_status();
    if (status_value[TABLE_VALID]) fail("swap_now called with a table in use");
    previous = status_value[ACTIVE_TABLE];
    request_swap();
    polls = 0;
    do begin
      read_status();
      if (++polls > 3) fail($sformatf("swap with no table in use has not taken effect, STATUS %h", status_value));
    end while (!status_value[TABLE_VALID] || status_value[SWAP_PENDING]);
    if (status_value[ACTIVE_TABLE] == previous) fail("ACTIVE_TABLE did not change on a swap");
  endtask

  // Resets
  // The core synchronizer's second stage asserts on the first edge after rst_n
  // falls and the core logic enters reset two edges later. Outputs are
  // judged from that edge on.
  task automatic assert_resets(input bit core, input bit registers);
    if (core) begin
      rst_n = 0;
      core_reset_edge = edge_count + 3;
      no_table_edge = core_reset_edge;
      swap_issued = 0;
    end
    if (registers) begin
      axi_aresetn = 0;
      register_quiet_edge = axi_edge_count + 3;
      staging_line = -1;
    end
  endtask

  task automatic release_resets();
    rst_n = 1;
    axi_aresetn = 1;
  endtask

  task automatic pulse_resets(input bit core, input bit registers, input int cycles = RESET_CYCLES);
    assert_resets(core, registers);
    wait_cycles(cycles);
    release_resets();
  endtask

  task automatic power_up(input bit hold_core = 0, input bit clear = 1);
    if (edge_count > POWER_UP_EDGES) begin
      assert_resets(1, 1);
      wait_cycles(RESET_CYCLES);
    end else begin
      wait_until_edge(RESET_CYCLES + 1);
    end
    axi_aresetn = 1;
    if (!hold_core) begin
      rst_n = 1;
      wait_core_running();
      expect_status(32'h2, "after power-up");
      if (clear) clear_was_reset();
    end
  endtask

  task automatic pass();
    if (expect_queue.size() != 0) fail($sformatf("%0d outputs outstanding at the end", expect_queue.size()));
    if (failed) return;
    note($sformatf("%0d outputs checked, %0d dropped by resets, %0d memory-test reads checked",
                   outputs_checked, outputs_dropped, bist_reads_checked));
    $display("BENCH PASS");
    $finish;
  endtask

  // Full, half and idle symbol periods
  task automatic test_symbol();
    int tables;
    int traffic;
    load_case("workload", tables);
    traffic = tables;
    if (test_name == "half") load_case("half", traffic);
    power_up();
    program_case(test_name == "half" ? traffic : tables);
    mac_slot = subcarrier_line[cases[traffic].sub_base][71:70];
    swap_now();
    if (edge_count > SYMBOL_START - 4) fail($sformatf("setup ran to edge %0d, past the start of the symbol period", edge_count));
    wait_until_edge(SYMBOL_START - 2);
    #(drive_ns);
    spacing_min = 1000000;
    spacing_max = 0;
    if (test_name != "idle") queue_case(traffic);
    wait_until_edge(SYMBOL_START + SYMBOL_CYCLES - 1);
    if (source_queue.size() != 0 || !source_idle || expect_queue.size() != 0) fail("the symbol is not done within its period");
    if (test_name != "idle") begin
      if (first_accept_edge != SYMBOL_START) fail($sformatf("first accept at edge %0d, expected %0d", first_accept_edge, SYMBOL_START));
      if (spacing_min != ACCEPT_SPACING || spacing_max != ACCEPT_SPACING) begin
        fail($sformatf("accepts %0d to %0d cycles apart with sc_valid held high, expected exactly %0d", spacing_min, spacing_max, ACCEPT_SPACING));
      end
    end
    if (accepted_total != (test_name == "idle" ? 0 : cases[traffic].sub_count)) fail("wrong number of subcarriers accepted");
    if (test_name == "workload") begin
      $display("FIGURE symbol_cycles %0d", last_accept_edge - first_accept_edge + 1);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    check_tables();
  endtask

  // Vector cases, with the first subcarrier held from power-up
  task automatic test_vectors(input string name);
    int id;
    int accepted;
    load_case(name, id);
    accepted = accepted_total;
    queue_case(id);
    power_up();
    wait_cycles(64);
    if (accepted_total != accepted) fail("a subcarrier was accepted before any swap");
    program_case(id);
    swap_now();
    wait_drain();
    check_tables();
  endtask

  // Random back-pressure and input gaps
  task automatic test_backpressure();
    int id;
    load_case("basic", id);
    power_up();
    program_case(id);
    swap_now();
    sink_random = 1;
    source_gaps = 1;
    for (int round = 0; round < 3; round++) begin
      sink_ready_percent = round == 0 ? 50 : round == 1 ? 20 : 80;
      queue_case(id);
      wait_cycles(40 + $urandom_range(0, 40));

      // Long stall fills every buffer entry
      sink_stall = 1;
      outstanding_peak = expect_queue.size();
      wait_cycles(160);
      if (source_queue.size() != 0 && outstanding_peak != BUFFER_ENTRIES) begin
        fail($sformatf("input stopped at %0d outstanding subcarriers during a stall, expected %0d", outstanding_peak, BUFFER_ENTRIES));
      end
      sink_stall = 0;
      wait_drain();
    end
    sink_random = 0;
    source_gaps = 0;
  endtask

  // Swaps at slot boundaries while subcarriers flow
  int swap_old_items [$];
  int swap_new_items [$];

  task automatic test_swap();
    int first_case;
    int second_case;
    int slot_new;
    int slot_other;
    int slot_count [4];
    int first_line [256];
    int second_line [256];
    bit entry_used [256];
    int other_items [$];
    int first_items [$];
    int second_items [$];
    int lines_first [$];
    int lines_second [$];
    int leads [6] = '{0, 1, 0, 1, 2, 3};
    bit active_is_first;

    load_case("slots", first_case);
    load_case("workload", second_case);

    // Entries that differ between the two cases
    for (int e = 0; e < 256; e++) begin
      first_line[e] = -1;
      second_line[e] = -1;
      entry_used[e] = 0;
    end
    for (int i = 0; i < cases[first_case].group_count; i++) first_line[group_entry(cases[first_case].group_base + i)] = cases[first_case].group_base + i;
    for (int i = 0; i < cases[second_case].group_count; i++) second_line[group_entry(cases[second_case].group_base + i)] = cases[second_case].group_base + i;
    slot_new = subcarrier_line[cases[second_case].sub_base][71:70];
    for (int s = 0; s < 4; s++) slot_count[s] = 0;
    for (int i = 0; i < cases[first_case].sub_count; i++) slot_count[subcarrier_line[cases[first_case].sub_base + i][71:70]]++;
    slot_other = -1;
    for (int s = 0; s < 4; s++) begin
      if (s != slot_new && (slot_other < 0 || slot_count[s] > slot_count[slot_other])) slot_other = s;
    end

    // Items valid in both tables, in the first only, in the second only
    for (int i = 0; i < cases[first_case].sub_count; i++) begin
      int line;
      logic [7:0] entry;
      line = cases[first_case].sub_base + i;
      entry = subcarrier_entry(line);
      if (subcarrier_line[line][71:70] == slot_other && other_items.size() < 24) begin
        other_items.push_back(i);
        entry_used[entry] = 1;
      end
      if (subcarrier_line[line][71:70] == slot_new && second_line[entry] >= 0 && first_items.size() < 8
          && table_line[second_line[entry]][159:0] != table_line[first_line[entry]][159:0]) begin
        first_items.push_back(i);
        entry_used[entry] = 1;
      end
    end
    for (int i = 0; i < cases[second_case].sub_count; i++) begin
      logic [7:0] entry;
      entry = subcarrier_entry(cases[second_case].sub_base + i);
      if (entry_used[entry] && entry[7:6] == slot_new && second_items.size() < 24) second_items.push_back(i);
    end
    if (other_items.size() < 8 || first_items.size() < 4 || second_items.size() < 8) begin
      fail($sformatf("slots and workload cases give %0d, %0d and %0d usable subcarriers for the swap test",
                     other_items.size(), first_items.size(), second_items.size()));
    end
    for (int e = 0; e < 256; e++) begin
      if (entry_used[e]) begin
        if (first_line[e] < 0) fail($sformatf("slots case has no group for entry %0d", e));
        lines_first.push_back(first_line[e]);
        lines_second.push_back(e[7:6] == slot_new ? second_line[e] : first_line[e]);
      end
    end

    // First table in use, second in the shadow
    power_up();
    mac_slot = 2'(slot_other);
    program_lines(lines_first);
    swap_now();
    program_lines(lines_second);
    active_is_first = 1;

    for (int round = 0; round < 7; round++) begin
      int lead;
      int old_case;
      int new_case;
      int old_list [$];
      int new_list [$];
      logic previous_active;
      lead = round < 6 ? leads[round] : 0;
      old_case = active_is_first ? first_case : second_case;
      new_case = active_is_first ? second_case : first_case;
      old_list = active_is_first ? first_items : second_items;
      new_list = active_is_first ? second_items : first_items;

      // Request while subcarriers of the other slot flow
      for (int i = 0; i < 8; i++) source_queue.push_back(make_item(first_case, other_items[$urandom_range(0, other_items.size() - 1)]));
      while (accepted_total == 0 || source_idle) next_edge();

      // A start is refused while a swap is pending, so this group goes first
      if (round == 6) begin
        wait_source_idle();
        write_staging(first_line[subcarrier_entry(cases[first_case].sub_base + other_items[0])]);
        start_prep(subcarrier_entry(cases[first_case].sub_base + other_items[0]));
      end

      read_status();
      previous_active = status_value[ACTIVE_TABLE];
      request_swap();
      read_status();
      if (!status_value[SWAP_PENDING] || status_value[ACTIVE_TABLE] != previous_active) begin
        fail($sformatf("STATUS %h right after a swap request with mac_slot unchanged", status_value));
      end

      if (round == 6) begin
        // Channel preparation running across the slot change holds the swap
        source_queue.push_back(make_item(old_case, old_list[0], 0));
        source_queue.push_back(make_item(old_case, old_list[1]));
        wait_source_idle();
        read_status();
        if (!status_value[PREP_BUSY]) fail("channel preparation ended before the slot change that it should hold off");
        if (!status_value[SWAP_PENDING] || status_value[ACTIVE_TABLE] != previous_active) begin
          fail("swap took effect at a slot change while channel preparation was busy");
        end
        wait_prep_idle();
        source_queue.push_back(make_item(first_case, other_items[0], 0));
        source_queue.push_back(make_item(new_case, new_list[0]));
        source_queue.push_back(make_item(new_case, new_list[1]));
      end else begin
        wait_source_idle();
        if (lead == 0) begin
          source_queue.push_back(make_item(old_case, old_list[$urandom_range(0, old_list.size() - 1)], 0));
        end else begin
          source_queue.push_back(make_item(new_case, new_list[$urandom_range(0, new_list.size() - 1)], lead));
        end
        for (int i = 0; i < 3; i++) source_queue.push_back(make_item(new_case, new_list[$urandom_range(0, new_list.size() - 1)]));
      end
      wait_source_idle();
      read_status();
      if (status_value[SWAP_PENDING] || status_value[ACTIVE_TABLE] == previous_active) begin
        fail($sformatf("STATUS %h after the slot change, swap expected", status_value));
      end
      note($sformatf("swap %0d at the slot change of edge %0d", round, slot_change_edge));
      active_is_first = !active_is_first;
    end
    wait_drain();
    check_tables();
  endtask

  // Registers
  task automatic test_registers();
    int id;
    logic [31:0] staging [6];
    logic [11:0] unmapped [10] = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    longint prep_edge;
    load_case("basic", id);
    axi_random = 1;
    power_up(0, 0);

    // Identification and status
    expect_read(ID_ADDR, OKAY, ID_VALUE);
    axi_write(ID_ADDR, 32'h0);
    expect_read(ID_ADDR, OKAY, ID_VALUE);
    expect_write(STATUS_ADDR, 32'hFFFF_FFFD, 4'hF, OKAY);
    expect_status(32'h2, "after writing 1 to every bit but CORE_WAS_RESET");
    expect_write(STATUS_ADDR, 32'h2, 4'b1110, OKAY);
    expect_status(32'h2, "after a write without strobe 0");

    // Commands refused until firmware clears CORE_WAS_RESET
    expect_write(PREP_ADDR, 32'h0000_0011, 4'hF, SLVERR);
    expect_write(SWAP_ADDR, 32'h1, 4'hF, SLVERR);
    expect_read(PREP_ADDR, OKAY, 32'h0);
    expect_read(SWAP_ADDR, OKAY, 32'h0);
    expect_status(32'h2, "after PREP and SWAP writes with CORE_WAS_RESET set");
    expect_write(STATUS_ADDR, 32'h2, 4'b0001, OKAY);
    expect_status(32'h0, "after clearing CORE_WAS_RESET");

    // Staging registers and byte strobes
    for (int k = 0; k < 6; k++) begin
      staging[k] = '0;
      expect_read(STAGING_ADDR[k], OKAY, 32'h0);
    end
    for (int i = 0; i < 64; i++) begin
      int k;
      logic [31:0] data;
      logic [3:0] strobe;
      k = $urandom_range(0, 5);
      data = $urandom();
      strobe = i < 16 ? 4'(i) : 4'($urandom());
      expect_write(STAGING_ADDR[k], data, strobe, OKAY);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) staging[k][8 * b +: 8] = data[8 * b +: 8];
      end
      staging[k] &= STAGING_BITS;
      expect_read(STAGING_ADDR[$urandom_range(0, 5)], OKAY, '0, '0);
      expect_read(STAGING_ADDR[k], OKAY, staging[k]);
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], DECERR, 32'h0);
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
    end
    for (int k = 0; k < 6; k++) expect_read(STAGING_ADDR[k], OKAY, staging[k]);

    // Write and read of one register presented together
    for (int i = 0; i < 6; i++) axi_write_and_read(STAGING_ADDR[i], $urandom());

    // Channel preparation command
    axi_random = 0;
    write_staging(cases[id].group_base);
    expect_read(PREP_ADDR, OKAY, 32'h0, 32'h8000_0000);
    expect_write(PREP_ADDR, {24'b0, group_entry(cases[id].group_base)}, 4'b0001, OKAY);
    prep_edge = axi_response_edge;
    expect_write(PREP_ADDR, 32'h0000_0011, 4'hF, SLVERR);
    expect_read(PREP_ADDR, OKAY, {1'b1, 23'b0, group_entry(cases[id].group_base)});
    read_status();
    if (!status_value[PREP_BUSY]) fail("STATUS.PREP_BUSY clear while PREP reads busy");
    do axi_read(PREP_ADDR); while (axi_read_data[31]);
    if (axi_response_edge - prep_edge > PREP_CYCLES + 16) begin
      fail($sformatf("channel preparation busy for %0d cycles", axi_response_edge - prep_edge));
    end
    expect_read(PREP_ADDR, OKAY, {24'b0, group_entry(cases[id].group_base)});
    expect_write(PREP_ADDR, 32'h0000_0022, 4'b1110, OKAY);
    expect_read(PREP_ADDR, OKAY, {24'b0, group_entry(cases[id].group_base)});
    read_status();
    if (status_value[PREP_BUSY]) fail("a PREP write without strobe 0 started channel preparation");

    // Commands refused during memory test
    bist_begin();
    expect_status(32'h42, "with bist_en high");
    expect_write(PREP_ADDR, 32'h0000_0033, 4'hF, SLVERR);
    bist_end();
    expect_status(32'h2, "after memory test");
    clear_was_reset();

    // Swap commands
    expect_read(SWAP_ADDR, OKAY, 32'h0);
    expect_write(SWAP_ADDR, 32'h0, 4'hF, OKAY);
    expect_write(SWAP_ADDR, 32'h1, 4'b1110, OKAY);
    expect_status(32'h0, "after swap writes without effect");
    program_case(id);
    swap_now();
    mac_slot = 2'd1;
    wait_cycles(4);
    request_swap();
    expect_read(SWAP_ADDR, OKAY, 32'h1);
    expect_status(32'h38, "with a swap pending");
    request_swap();
    mac_slot = 2'd2;
    wait_cycles(2);
    expect_status(32'h10, "after the slot change");
    expect_read(SWAP_ADDR, OKAY, 32'h0);
    mac_slot = 2'd3;
    wait_cycles(2);
    expect_status(32'h10, "after a second slot change");
  endtask

  // Memory test through the BIST pins
  task automatic test_memory();
    int id;
    int line;
    logic [7:0] entry;
    load_case("basic", id);
    power_up(1);
    wait_core_in_reset();

    // Every word of every macro, core held in reset
    bist_begin();
    bist_fill(6'b111111, 1);
    bist_queue_known(6'b111111);
    bist_run();
    for (int m = 0; m < 6; m++) begin
      for (int a = 0; a < 256; a++) bist_queue_write(m, a, pattern_word(m, a, 2), pattern_word(m, 255 - a, 3) | 64'h1);
    end
    bist_queue_known(6'b111111);
    for (int a = 0; a < 256; a += 17) bist_queue_read(6'b000011 << (a % 5), a);
    bist_run();

    // Reads with write data and mask on the pins, which must leave every word as it was
    for (int m = 0; m < 6; m++) begin
      for (int a = m; a < 256; a += 3) bist_queue_read(6'(1 << m), a, ~macro_word[m][a], pattern_word(m, a, 6) | 64'h1);
    end
    bist_queue_known(6'b111111);
    bist_run();
    bist_end();
    expect_status(32'h3, "with the core in reset after memory test");
    rst_n = 1;
    wait_core_running();
    expect_status(32'h2, "after the core left reset");
    clear_was_reset();

    // Memory test with the core running idle
    bist_begin();
    expect_status(32'h42, "with bist_en high");
    expect_write(PREP_ADDR, 32'h0000_0005, 4'hF, SLVERR);
    bist_queue_write(3, 7, pattern_word(3, 7, 4));
    bist_queue_write(5, 9, pattern_word(5, 9, 4));
    bist_queue_read(6'b001000, 7);
    bist_queue_read(6'b100000, 9);
    bist_run();
    bist_end();
    expect_status(32'h2, "after memory test");
    clear_was_reset();

    // Channel preparation aborted by bist_en, without further writes
    line = cases[id].group_base;
    entry = group_entry(line);
    write_staging(line);
    read_status();
    start_prep(entry);
    model_entry(shadow_table, entry, line, 0);
    wait_cycles(8);
    bist_begin();
    bist_queue_known(6'b111111);
    bist_run();
    wait_cycles(PREP_CYCLES);
    bist_queue_known(6'(7 << (3 * shadow_table)));
    bist_run();
    bist_end();
    expect_status(32'h2, "after memory test aborted channel preparation");

    // Normal start, which needs a new table
    queue_case(id);
    wait_cycles(64);
    if (accepted_total != 0) fail("a subcarrier was accepted after memory test before any swap");
    clear_was_reset();
    program_case(id);
    swap_now();
    wait_drain();
    check_tables();
  endtask

  // Core reset alone
  task automatic test_core_reset();
    int id;
    int lines [$];
    int cut;
    int line;
    logic [7:0] entry;
    int sweep_state [$];
    int window_first;
    int window_last;
    int polls;
    load_case("basic", id);
    for (int i = 0; i < cases[id].group_count; i++) lines.push_back(cases[id].group_base + i);

    // Known contents everywhere, written with the core in reset
    power_up(1);
    bist_begin();
    bist_fill(6'b111111, 5);
    bist_end();
    rst_n = 1;
    wait_core_running();

    // Power-up with no swap
    queue_case(id);
    wait_cycles(200);
    if (accepted_total != 0) fail("a subcarrier was accepted after power-up before any swap");
    clear_was_reset();
    program_lines(lines);
    swap_now();
    repeat (4) queue_case(id);

    // Reset during channel preparation of the shadow table, in traffic
    cut = $urandom_range(0, lines.size() - 1);
    read_status();
    for (int i = 0; i < cut; i++) begin
      write_staging(lines[i]);
      start_prep(group_entry(lines[i]));
      model_entry(shadow_table, group_entry(lines[i]), lines[i], 1);
    end
    write_staging(lines[cut]);
    start_prep(group_entry(lines[cut]));
    model_entry(shadow_table, group_entry(lines[cut]), lines[cut], 0);
    wait_cycles($urandom_range(0, PREP_CYCLES));
    if (source_idle) fail("traffic ended before the core reset");
    note($sformatf("core reset during channel preparation of entry %0d", group_entry(lines[cut])));
    pulse_resets(1, 0);
    wait_core_running();
    expect_read(PREP_ADDR, OKAY, 32'h0, 32'h8000_0000);
    expect_status(32'h2, "after a core reset");
    wait_cycles(100);
    check_tables();
    clear_was_reset();
    program_lines(lines);
    swap_now();
    wait_drain();

    // Reset with the output buffer full and a command read in flight
    queue_case(id);
    queue_case(id);
    wait_cycles(40);
    sink_stall = 1;
    wait_cycles(60 + $urandom_range(0, 40));
    axi_sync();
    fork
      axi_read(PREP_ADDR);
      begin
        wait_cycles($urandom_range(0, 3));
        pulse_resets(1, 0);
      end
    join
    if (!axi_completed || (axi_response !== OKAY && axi_response !== SLVERR)) fail("PREP read in flight at a core reset was not answered");
    if (axi_response === SLVERR && axi_read_data !== 0) fail("PREP read answered SLVERR with data");
    sink_stall = 0;
    wait_core_running();
    expect_read(PREP_ADDR, OKAY, 32'h0, 32'h8000_0000);
    wait_cycles(50);
    clear_was_reset();
    program_lines(lines);
    swap_now();
    wait_drain();

    // Core reset with scan_mode high, which must act on the core at once
    sink_stall = 1;
    for (int i = 0; i < 3; i++) source_queue.push_back(make_item(id, i));
    wait_source_idle();
    while (llr_valid !== 1'b1) next_edge();
    wait_cycles(4);
    if (sc_ready !== 1'b1) fail("sc_ready low with three outputs buffered and the source idle");
    scan_mode = 1;
    rst_n = 0;
    core_reset_edge = edge_count;
    no_table_edge = core_reset_edge;
    swap_issued = 0;
    #(drive_ns);
    if (sc_ready !== 1'b0 || llr_valid !== 1'b0) fail("rst_n low with scan_mode high did not reach the core at once");
    wait_core_in_reset();
    wait_cycles(RESET_CYCLES);
    rst_n = 1;
    #(drive_ns);
    if (llr_valid !== 1'b0) fail("llr_valid high after a core reset in scan mode");
    wait_cycles(8);
    scan_mode = 0;
    sink_stall = 0;
    wait_core_running();
    expect_status(32'h2, "after a core reset in scan mode");
    clear_was_reset();
    program_lines(lines);
    swap_now();
    queue_case(id);
    wait_drain();

    // Scan-mode core reset with the clocks stopped
    // The reset must act with no clock edge at all. We stop the clocks while a
    // subcarrier sits in the last valid stage of the LLR unit, lane 0 on the
    // first pass and lane 1 on the second, and expect nothing on llr_valid
    // once they run again.
    for (int pass = 0; pass < 2; pass++) begin
      longint stage_edge;
      source_queue.push_back(make_item(id, 0));
      source_queue.push_back(make_item(id, 1));
      while (expect_queue.size() <= pass) next_edge();
      stage_edge = expect_queue[pass].accept_edge + VALID_EDGE - 2;
      wait_until_edge(stage_edge);
      if (edge_count != stage_edge) fail("missed the edge at which to stop the clocks");
      clocks_held = 1;
      scan_mode = 1;
      #(period_ns);
      rst_n = 0;
      core_reset_edge = edge_count;
      no_table_edge = core_reset_edge;
      swap_issued = 0;
      #(drive_ns);
      if (sc_ready !== 1'b0 || llr_valid !== 1'b0) fail("rst_n low with scan_mode high and the clocks stopped did not reach the core");
      #(RESET_CYCLES * period_ns);
      rst_n = 1;
      #(period_ns);
      note($sformatf("core reset in scan mode with the clocks stopped, lane %0d output due at edge %0d", pass, stage_edge + 2));
      clocks_held = 0;
      for (int k = 0; k < 8; k++) begin
        next_edge();
        #(drive_ns);
        if (llr_valid !== 1'b0) fail("llr_valid high after a core reset in scan mode with the clocks stopped");
        if (llr_data !== '0 || llr_tone !== '0 || llr_count !== '0) fail("llr_data, llr_tone or llr_count not zero after a core reset in scan mode");
      end
      // The register clock is stopped for the whole reset, so nothing sets
      // CORE_WAS_RESET, and the read leaves that bit out.
      scan_mode = 0;
      wait_core_running();
      expect_status(32'h0, "after a core reset in scan mode with the clocks stopped", 32'hFFFF_FFFD);
      clear_was_reset();
      program_lines(lines);
      swap_now();
    end
    queue_case(id);
    wait_drain();

    // Register reset with scan_mode high, taken with a read response held
    axi_sync();
    s_axi_araddr = ID_ADDR;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    polls = 0;
    do begin
      bit address_fire;
      axi_sample();
      address_fire = s_axi_arvalid && s_axi_arready;
      axi_next();
      if (address_fire) s_axi_arvalid = 0;
      if (++polls > AXI_TIMEOUT) fail("no read response to hold for the scan-mode register reset");
    end while (s_axi_rvalid !== 1'b1);
    scan_mode = 1;
    axi_aresetn = 0;
    register_quiet_edge = axi_edge_count;
    staging_line = -1;
    #(drive_ns);
    if (s_axi_rvalid !== 1'b0) fail("axi_aresetn low with scan_mode high did not reach the register logic at once");
    axi_idle_pins();
    wait_cycles(RESET_CYCLES);
    axi_aresetn = 1;
    wait_cycles(8);
    scan_mode = 0;
    axi_next();
    expect_read(ID_ADDR, OKAY, ID_VALUE);
    for (int k = 0; k < 6; k++) expect_read(STAGING_ADDR[k], OKAY, 32'h0);
    expect_status(32'h12, "after a register reset in scan mode", 32'hFFFF_FFDF);

    // Accesses while the core is in reset
    expect_write(STATUS_ADDR, 32'h2, 4'hF, OKAY);
    expect_status(32'h10, "after clearing CORE_WAS_RESET", 32'hFFFF_FFDF);
    assert_resets(1, 0);
    wait_core_in_reset();
    expect_status(32'h3, "with the core in reset");
    expect_read(ID_ADDR, OKAY, ID_VALUE);
    expect_write(STAGING_ADDR[2], 32'h0123_0456, 4'hF, OKAY);
    expect_read(STAGING_ADDR[2], OKAY, 32'h0123_0456);
    staging_line = -1;
    for (int kind = 0; kind < 4; kind++) begin
      if (kind == 0) expect_write(PREP_ADDR, 32'h0000_0001, 4'hF, SLVERR);
      if (kind == 1) expect_read(PREP_ADDR, SLVERR, 32'h0);
      if (kind == 2) expect_write(SWAP_ADDR, 32'h0000_0001, 4'hF, SLVERR);
      if (kind == 3) expect_read(SWAP_ADDR, SLVERR, 32'h0);
      if (axi_cycles > AT_ONCE_CYCLES) fail($sformatf("core register access %0d during core reset took %0d register cycles", kind, axi_cycles));
    end
    expect_write(STATUS_ADDR, 32'h2, 4'hF, OKAY);
    expect_status(32'h3, "after writing CORE_WAS_RESET during the reset");
    wait_cycles(8);
    release_resets();
    wait_core_running();
    expect_read(SWAP_ADDR, OKAY, 32'h0);
    expect_status(32'h2, "after core register accesses during reset");
    expect_write(STATUS_ADDR, 32'h2, 4'hF, OKAY);
    expect_status(32'h0, "after clearing CORE_WAS_RESET");
    stop_source();

    // Reset in each cycle of one group's preparation
    line = lines[lines.size() - 1];
    entry = group_entry(line);
    write_staging(line);
    for (int pass_number = 0; pass_number < 2; pass_number++) begin
      for (int delay = 0; delay <= PREP_CYCLES + 8; delay++) begin
        bit full;
        int state;
        int target;
        full = pass_number == 1;
        if (full && (delay < window_first - 2 || delay > window_last + 2)) continue;
        read_status();
        target = shadow_table;
        bist_begin();
        for (int k = 0; k < 3; k++) begin
          int m;
          m = 3 * target + k;
          if (!macro_known[m][entry] || macro_word[m][entry] != pattern_word(m, entry, 5)) bist_queue_write(m, entry, pattern_word(m, entry, 5));
        end
        bist_run();
        bist_end();
        clear_was_reset();
        axi_write(PREP_ADDR, {24'b0, entry});
        if (!axi_completed || axi_response !== OKAY) fail("PREP refused with channel preparation idle");
        model_entry(target, entry, line, 0);
        wait_cycles(delay);
        pulse_resets(1, 0);
        wait_core_running();
        bist_begin();
        if (full) bist_queue_known(6'b111111);
        else for (int k = 0; k < 3; k++) bist_queue_read(6'(1 << (3 * target + k)), entry);
        bist_run();
        bist_end();
        state = 0;
        for (int k = 0; k < 3; k++) begin
          if (macro_word[3 * target + k][entry] == table_word(line, k)) state |= 1 << k;
        end
        if (!full) sweep_state.push_back(state);
      end
      if (pass_number == 0) begin
        window_first = -1;
        window_last = -1;
        for (int delay = 0; delay < sweep_state.size(); delay++) begin
          if (sweep_state[delay] != 0 && window_first < 0) window_first = delay;
          if (sweep_state[delay] != 7) window_last = delay;
        end
        if (sweep_state[sweep_state.size() - 1] != 7) fail($sformatf("entry %0d not fully written %0d cycles after PREP", entry, PREP_CYCLES + 8));
        if (window_first < 0) window_first = 0;
        note($sformatf("a reset %0d cycles after the PREP response first keeps a new word, from %0d cycles on all three", window_first, window_last + 1));
      end
    end
  endtask

  // Register reset, both resets, and resets across the crossings
  task automatic recover_after_resets(input int id, input bit registers);
    int lines [$];
    if (registers) begin
      for (int k = 0; k < 6; k++) expect_read(STAGING_ADDR[k], OKAY, 32'h0);
    end
    for (int i = 0; i < cases[id].group_count; i++) lines.push_back(cases[id].group_base + i);
    wait_cycles(50);
    clear_was_reset();
    program_lines(lines);
    swap_now();
    wait_drain();
  endtask

  task automatic test_resets();
    int id;
    int line;
    int spare_line;
    logic [7:0] entry;
    load_case("basic", id);
    line = cases[id].group_base;
    spare_line = cases[id].group_base + cases[id].group_count - 1;
    power_up();
    program_case(id);
    swap_now();

    // Register reset alone in traffic, with a group being prepared
    queue_case(id);
    queue_case(id);
    wait_cycles(60);
    read_status();
    entry = 8'hFF - group_entry(line);
    write_staging(spare_line);
    start_prep(entry);
    model_entry(shadow_table, entry, spare_line, 1);
    axi_sync();
    fork
      axi_read(STAGING_ADDR[0]);
      begin
        wait_cycles($urandom_range(0, 2));
        pulse_resets(0, 1);
      end
    join
    axi_next();
    expect_read(ID_ADDR, OKAY, ID_VALUE);
    for (int k = 0; k < 6; k++) expect_read(STAGING_ADDR[k], OKAY, 32'h0);
    read_status();
    if (status_value[CORE_WAS_RESET] !== 1'b1 || status_value[TABLE_VALID] !== 1'b1 || status_value[CORE_RESET] !== 1'b0) begin
      fail($sformatf("STATUS %h after a register reset alone", status_value));
    end
    wait_prep_idle();
    wait_drain();
    check_tables();
    clear_was_reset();
    program_case(id);
    swap_now();

    // Both resets at the minimum length from random states
    for (int round = 0; round < 3; round++) begin
      int span;
      source_gaps = 1;
      sink_random = 1;
      sink_ready_percent = 60;
      queue_case(id);
      queue_case(id);
      span = $urandom_range(20, 200);
      for (int i = 0; i < span; i += 6) begin
        int pick;
        pick = $urandom_range(0, 5);
        if (pick < 3) begin
          axi_write(STAGING_ADDR[$urandom_range(0, 5)], $urandom());
          staging_line = -1;
        end
        else if (pick == 3) axi_read(STATUS_ADDR);
        else wait_cycles(3);
      end
      if ($urandom_range(0, 1) == 1) begin
        read_status();
        write_staging(spare_line);
        axi_write(PREP_ADDR, {24'b0, entry});
        wait_cycles($urandom_range(0, PREP_CYCLES));
      end
      wait_cycles($urandom_range(0, 7));
      note("both resets");
      pulse_resets(1, 1);
      for (int m = 0; m < 6; m++) begin
        macro_known[m][entry] = 0;
      end
      axi_next();
      read_status();
      wait_core_running();
      expect_status(32'h2, "after both resets");
      expect_read(PREP_ADDR, OKAY, 32'h0, 32'h8000_0000);
      expect_read(SWAP_ADDR, OKAY, 32'h0);
      source_gaps = 0;
      sink_random = 0;
      recover_after_resets(id, 1);
    end

    // Each reset kind in every cycle of each transfer between the clocks
    stop_source();
    entry = group_entry(spare_line);
    for (int transfer = 0; transfer < 3; transfer++) begin
      int span;
      for (int kind = 0; kind < 3; kind++) begin
        bit core;
        bit registers;
        core = kind != 1;
        registers = kind != 0;
        span = 0;
        for (int delay = -1; delay <= span + 1; delay++) begin
          int target;
          bit completed;
          logic [1:0] response;
          logic [31:0] data;
          read_status();
          target = shadow_table;
          bist_begin();
          for (int k = 0; k < 3; k++) begin
            int m;
            m = 3 * target + k;
            bist_queue_write(m, entry, pattern_word(m, entry, 7));
          end
          bist_run();
          bist_end();
          clear_was_reset();
          if (staging_line != spare_line) write_staging(spare_line);
          if (transfer == 0) model_entry(target, entry, spare_line, 0);
          axi_sync();
          fork
            begin
              if (transfer == 0) axi_write(PREP_ADDR, {24'b0, entry});
              else if (transfer == 1) axi_read(PREP_ADDR);
              else begin
                swap_issued = 1;
                axi_write(SWAP_ADDR, 32'h1);
              end
            end
            begin
              if (delay >= 0) begin
                wait_cycles(delay);
                pulse_resets(core, registers);
              end
            end
          join
          completed = axi_completed;
          response = axi_response;
          data = axi_read_data;
          if (delay < 0) begin
            span = int'(axi_response_edge - axi_start_edge);
            if (response !== OKAY) fail($sformatf("transfer %0d answered %s with no reset", transfer, response_name(response)));
          end else begin
            if (!completed && !registers) fail($sformatf("transfer %0d dropped by a core reset %0d cycles in", transfer, delay));
            if (completed && response !== OKAY && response !== SLVERR) fail($sformatf("transfer %0d answered %s", transfer, response_name(response)));
            if (completed && response === SLVERR && transfer == 1 && data !== 0) fail("PREP read answered SLVERR with data");
            if (registers && !core) expect_read(PREP_ADDR, OKAY, 32'h0, 32'h7FFF_FF00);
            if (registers) begin
              axi_next();
              expect_read(ID_ADDR, OKAY, ID_VALUE);
            end
            wait_core_running();
            expect_read(PREP_ADDR, OKAY, 32'h0, core ? 32'h8000_0000 : 32'h0);
          end
          if (transfer == 1 && completed && response === OKAY && data[30:8] !== 0) fail("PREP reads reserved bits set");
          wait_prep_idle();
          if (transfer == 2 && !core && completed && response === OKAY && !status_value[TABLE_VALID]) fail("SWAP answered OKAY but no table is in use");

          // Entry all old or all new after a register reset alone
          bist_begin();
          for (int k = 0; k < 3; k++) bist_queue_read(6'(1 << (3 * target + k)), entry);
          bist_run();
          bist_end();
          if (transfer == 0 && (!core || delay < 0)) begin
            int state;
            state = 0;
            for (int k = 0; k < 3; k++) begin
              if (macro_word[3 * target + k][entry] == table_word(spare_line, k)) state |= 1 << k;
            end
            if (state != 0 && state != 7) fail($sformatf("entry %0d partly written after a register reset %0d cycles into PREP", entry, delay));
            if (completed && response === OKAY && state != 7) begin
              fail($sformatf("PREP answered OKAY but entry %0d does not hold the prepared words (new: %b, register reset %s)",
                             entry, state[2:0], delay < 0 ? "none" : $sformatf("%0d cycles in", delay)));
            end
          end
        end
        note($sformatf("transfer %0d, reset kind %0d swept over %0d cycles", transfer, kind, span + 2));
      end
    end
  endtask

  // Start while a swap waits for its slot change
  task automatic test_swap_pending_start();
    int id;
    int other;
    int lines [$];
    int line;
    int spare_line;
    logic [7:0] entry;
    logic [7:0] last_entry;
    logic [31:0] pending_status;
    logic previous_active;
    load_case("basic", id);
    load_case("slots", other);
    for (int i = 0; i < cases[id].group_count; i++) lines.push_back(cases[id].group_base + i);
    last_entry = group_entry(lines[lines.size() - 1]);

    // A group of the slots case with other contents for one entry
    line = lines[$urandom_range(0, lines.size() - 1)];
    entry = group_entry(line);
    spare_line = -1;
    for (int i = 0; i < cases[other].group_count; i++) begin
      if (group_entry(cases[other].group_base + i) == entry) spare_line = cases[other].group_base + i;
    end
    if (spare_line < 0 || table_line[spare_line][159:0] == table_line[line][159:0]) begin
      fail($sformatf("slots case has no group for entry %0d that differs from the basic case", entry));
    end

    // Both tables hold the basic case
    power_up();
    mac_slot = entry[7:6];
    program_lines(lines);
    swap_now();
    program_lines(lines);

    // Swap held by an unchanged mac_slot
    mac_slot = entry[7:6] ^ 2'd1;
    wait_cycles(8);
    read_status();
    previous_active = status_value[ACTIVE_TABLE];
    request_swap();
    pending_status = 32'h18 | (32'(previous_active) << ACTIVE_TABLE);
    expect_status(pending_status, "with a swap waiting for the slot change");

    // The start is refused and nothing is written
    write_staging(spare_line);
    note($sformatf("PREP of entry %0d with a swap pending", entry));
    expect_write(PREP_ADDR, {24'b0, entry}, 4'hF, SLVERR);
    expect_read(PREP_ADDR, OKAY, {24'b0, last_entry});
    expect_status(pending_status, "after a start refused with a swap pending");
    wait_cycles(PREP_CYCLES + 8);
    expect_read(PREP_ADDR, OKAY, {24'b0, last_entry});
    expect_status(pending_status, "a group time after the refused start");

    // The slot change takes the swap, and every subcarrier reads the basic case
    mac_slot = entry[7:6];
    wait_cycles(2);
    expect_status(32'h10 | (32'(!previous_active) << ACTIVE_TABLE), "after the slot change");
    queue_case(id);
    wait_drain();

    // Once the swap is done the start is taken, into the new shadow only
    read_status();
    expect_write(PREP_ADDR, {24'b0, entry}, 4'hF, OKAY);
    model_entry(shadow_table, entry, spare_line, 1);
    wait_prep_idle();
    queue_case(id);
    wait_drain();
    check_tables();
  endtask

  // Swap written after a core reset or memory test
  task automatic test_reset_before_swap();
    int id;
    int lines [$];
    int last_line;
    logic [7:0] last_entry;
    int delay;
    int accepted;
    logic previous_active;
    load_case("basic", id);
    for (int i = 0; i < cases[id].group_count; i++) lines.push_back(cases[id].group_base + i);
    last_line = lines[lines.size() - 1];
    last_entry = group_entry(last_line);

    // Test patterns in both tables, so that a torn entry shows in the LLRs
    power_up(1);
    bist_begin();
    bist_fill(6'b111111, 9);
    bist_end();
    rst_n = 1;
    wait_core_running();
    expect_status(32'h2, "after power-up");
    clear_was_reset();

    // Last group aborted by a core reset of the minimum length
    read_status();
    for (int i = 0; i < lines.size() - 1; i++) begin
      write_staging(lines[i]);
      start_prep(group_entry(lines[i]));
      model_entry(shadow_table, group_entry(lines[i]), lines[i], 1);
    end
    wait_prep_idle();
    write_staging(last_line);
    expect_write(PREP_ADDR, {24'b0, last_entry}, 4'hF, OKAY);
    model_entry(shadow_table, last_entry, last_line, 0);
    delay = $urandom_range(0, 64);
    wait_cycles(delay);
    note($sformatf("core reset %0d cycles after the last group's PREP response", delay));
    pulse_resets(1, 0);
    wait_core_running();

    // Swap and start refused in the first access after the reset and later
    accepted = accepted_total;
    expect_write(SWAP_ADDR, 32'h1, 4'hF, SLVERR);
    expect_status(32'h2, "after a swap written with CORE_WAS_RESET set");
    expect_write(PREP_ADDR, {24'b0, last_entry}, 4'hF, SLVERR);
    expect_read(PREP_ADDR, OKAY, 32'h0, 32'h8000_0000);
    queue_case(id);
    wait_cycles(PREP_CYCLES + 8);
    expect_write(SWAP_ADDR, 32'h1, 4'hF, SLVERR);
    wait_cycles(16);
    expect_status(32'h2, "a group time after the core reset");
    if (accepted_total != accepted) fail("a subcarrier was accepted after the core reset before the table was prepared again");
    stop_source();
    check_tables();

    // Firmware clears the flag and prepares the table again
    clear_was_reset();
    program_lines(lines);
    swap_now();
    queue_case(id);
    wait_drain();

    // Swap pending when the memory test starts
    program_lines(lines);
    read_status();
    previous_active = status_value[ACTIVE_TABLE];
    request_swap();
    expect_status(32'h18 | (32'(previous_active) << ACTIVE_TABLE), "with a swap waiting for the slot change");
    bist_begin();
    expect_status(32'h42, "with bist_en high after a swap request", 32'hFFFF_FFDF);

    // Flag, swap and start during the test
    expect_write(STATUS_ADDR, 32'h2, 4'hF, OKAY);
    expect_status(32'h42, "after writing 1 to CORE_WAS_RESET during the memory test", 32'hFFFF_FFDF);
    expect_write(SWAP_ADDR, 32'h1, 4'hF, SLVERR);
    expect_write(PREP_ADDR, {24'b0, last_entry}, 4'hF, SLVERR);
    bist_fill(6'b111111, 10);
    expect_status(32'h42, "after a swap written during the memory test", 32'hFFFF_FFDF);
    bist_end();

    // No swap after the test until the flag is cleared
    accepted = accepted_total;
    expect_status(32'h2, "after the memory test", 32'hFFFF_FFDF);
    expect_write(SWAP_ADDR, 32'h1, 4'hF, SLVERR);
    queue_case(id);
    wait_cycles(16);
    mac_slot = mac_slot ^ 2'd1;
    wait_cycles(PREP_CYCLES);
    expect_status(32'h2, "a group time after the memory test", 32'hFFFF_FFDF);
    if (accepted_total != accepted) fail("a subcarrier was accepted against the memory-test patterns");
    stop_source();

    clear_was_reset();
    program_lines(lines);
    swap_now();
    queue_case(id);
    wait_drain();
    check_tables();
  endtask

  // First swap requested while the last group is being prepared
  task automatic test_first_swap_waits();
    int id;
    int lines [$];
    int last_line;
    logic [7:0] last_entry;
    int polls;
    load_case("basic", id);
    for (int i = 0; i < cases[id].group_count; i++) lines.push_back(cases[id].group_base + i);
    last_line = lines.pop_back();
    last_entry = group_entry(last_line);

    // Test patterns in both tables, so that an early swap shows in the LLRs
    power_up(1);
    bist_begin();
    bist_fill(6'b111111, 11);
    bist_end();
    rst_n = 1;
    wait_core_running();
    expect_status(32'h2, "after power-up");
    clear_was_reset();

    // Subcarriers of the last group wait at the head of the queue
    for (int i = 0; i < cases[id].sub_count; i++) begin
      if (subcarrier_entry(cases[id].sub_base + i) == last_entry) source_queue.push_back(make_item(id, i));
    end
    queue_case(id);
    program_lines(lines);
    write_staging(last_line);
    expect_write(PREP_ADDR, {24'b0, last_entry}, 4'hF, OKAY);
    model_entry(shadow_table, last_entry, last_line, 1);
    wait_cycles(10);

    // The swap waits for the group, with no table in use
    ready_rise_edge = -1;
    swap_issued = 1;
    expect_write(SWAP_ADDR, 32'h1, 4'hF, OKAY);
    expect_status(32'h0C, "right after a swap request with the last group running");
    polls = 0;
    forever begin
      axi_read(PREP_ADDR);
      if (!axi_completed || axi_response !== OKAY) fail("PREP read not answered OKAY");
      if (!axi_read_data[31]) break;
      if (ready_rise_edge >= 0 && ready_rise_edge <= axi_start_edge) begin
        fail($sformatf("sc_ready rose at edge %0d, channel preparation still busy at edge %0d", ready_rise_edge, axi_start_edge));
      end
      if (++polls > 100) fail("PREP stays busy");
    end
    polls = 0;
    do begin
      read_status();
      if (++polls > 3) fail($sformatf("swap has not taken effect after the last group, STATUS %h", status_value));
    end while (!status_value[TABLE_VALID] || status_value[SWAP_PENDING]);
    if (!status_value[ACTIVE_TABLE]) fail("ACTIVE_TABLE did not change on the first swap");
    note($sformatf("sc_ready rose at edge %0d", ready_rise_edge));
    wait_drain();
    check_tables();
  endtask

  // Command access cut by a core reset
  // rst_n falls at a fixed time after the access starts, stepped across the
  // handshake. The second stage of the core synchronizer falls at the first
  // core edge after rst_n (edge j), and the core logic enters reset at j + 2.
  localparam realtime CUT_STEP_NS = 1.1;
  localparam realtime CUT_EDGE_MARGIN_NS = 0.05;

  longint cut_handshake_edge;
  longint cut_response_edge;
  longint cut_fall_edge;

  // Handshake and response edges, read from the pins after every core edge
  task automatic watch_cut_access(input bit is_write);
    longint address_edge;
    longint data_edge;
    longint next_register_edge;
    int cycles;
    address_edge = -1;
    data_edge = is_write ? -1 : 0;
    cut_handshake_edge = -1;
    cut_response_edge = -1;
    cycles = 0;
    while (cut_response_edge < 0 && cycles <= 2 * AXI_TIMEOUT + 4) begin
      next_register_edge = edge_count + (axi_aclk ? 2 : 1);
      if (address_edge < 0 && (is_write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready)) begin
        address_edge = next_register_edge;
      end
      if (data_edge < 0 && s_axi_wvalid && s_axi_wready) data_edge = next_register_edge;
      if ((is_write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) cut_response_edge = edge_count;
      next_edge();
      cycles++;
    end
    if (address_edge >= 0 && data_edge >= 0) cut_handshake_edge = address_edge > data_edge ? address_edge : data_edge;
  endtask

  // One access from a fresh power-up, with rst_n falling fall_ns after the
  // drive point of its first register cycle
  task automatic cut_access(input int kind, input int line, input bit cut, input realtime fall_ns,
                            output longint start_edge);
    power_up();
    write_staging(line);
    swap_issued = kind == 1;
    axi_sync();
    start_edge = edge_count;
    cut_fall_edge = -1;
    fork
      begin
        case (kind)
          0: axi_write(PREP_ADDR, 32'h0000_0005);
          1: axi_write(SWAP_ADDR, 32'h0000_0001);
          2: axi_read(PREP_ADDR);
          default: axi_read(SWAP_ADDR);
        endcase
      end
      watch_cut_access(kind < 2);
      begin
        if (cut) begin
          #(fall_ns);
          rst_n = 0;
          cut_fall_edge = edge_count;
          core_reset_edge = edge_count + 3;
          no_table_edge = core_reset_edge;
          swap_issued = 0;
        end
      end
    join
    if (!axi_completed) fail("command access dropped by a core reset");
    if (cut_handshake_edge < 0 || cut_response_edge < 0) fail("command access without a handshake or response on the pins");
  endtask

  task automatic test_access_cut();
    string kind_names [4] = '{"PREP write", "SWAP write", "PREP read", "SWAP read"};
    int id;
    int line;
    int hits_total;
    load_case("basic", id);
    line = cases[id].group_base;
    hits_total = 0;
    for (int kind = 0; kind < 4; kind++) begin
      longint start_edge;
      int handshake;
      int points;
      int hits;
      int refused;
      realtime first_ns;
      realtime last_ns;

      // Reference access with no reset
      cut_access(kind, line, 0, 0.0, start_edge);
      if (axi_response !== OKAY) fail($sformatf("%s answered %s with no reset", kind_names[kind], response_name(axi_response)));
      handshake = int'(cut_handshake_edge - start_edge);

      // rst_n falls from 3.5 core cycles before the handshake edge to 1.5 after it
      first_ns = (handshake - 3.55) * period_ns - drive_ns;
      last_ns = (handshake + 1.5) * period_ns - drive_ns;
      if (first_ns < 0.0) fail($sformatf("%s handshakes %0d edges after it starts, too early for the sweep", kind_names[kind], handshake));
      points = 0;
      hits = 0;
      refused = 0;
      for (int step = 0; first_ns + step * CUT_STEP_NS < last_ns; step++) begin
        realtime fall_ns;
        realtime since_edge;
        longint enter_edge;
        logic [1:0] expected;
        fall_ns = first_ns + step * CUT_STEP_NS;
        since_edge = drive_ns + fall_ns - period_ns * $floor((drive_ns + fall_ns) / period_ns);
        if (since_edge < CUT_EDGE_MARGIN_NS || since_edge > period_ns - CUT_EDGE_MARGIN_NS) begin
          fail($sformatf("rst_n would fall %0.3f ns from a core edge, too close to tell the edge", since_edge));
        end

        cut_access(kind, line, 1, fall_ns, start_edge);
        if (cut_handshake_edge != start_edge + handshake) begin
          fail($sformatf("%s handshake at edge %0d, %0d edges after its start, and %0d with no reset",
                         kind_names[kind], cut_handshake_edge, cut_handshake_edge - start_edge, handshake));
        end

        // Response launched once the core logic is in reset must be SLVERR
        enter_edge = cut_fall_edge + 3;
        expected = cut_response_edge >= enter_edge ? SLVERR : OKAY;
        if (axi_response !== expected) begin
          fail($sformatf("%s with rst_n falling %0.3f ns after core edge %0d: second stage falls at edge %0d, core in reset at edge %0d, handshake at edge %0d, response launched at edge %0d answered %s, expected %s",
                         kind_names[kind], since_edge, cut_fall_edge, cut_fall_edge + 1, enter_edge,
                         cut_handshake_edge, cut_response_edge, response_name(axi_response), response_name(expected)));
        end
        if (kind >= 2 && axi_read_data !== 32'h0) begin
          fail($sformatf("%s answered %s with data %h, expected 0", kind_names[kind], response_name(axi_response), axi_read_data));
        end
        points++;
        if (cut_fall_edge + 1 == cut_handshake_edge) hits++;
        if (expected == SLVERR) refused++;
      end
      note($sformatf("%s: %0d points, %0d with the second stage falling at the handshake edge, %0d SLVERR and %0d OKAY",
                     kind_names[kind], points, hits, refused, points - refused));
      if (hits == 0) fail($sformatf("no point of the %s sweep has the second stage falling at the handshake edge", kind_names[kind]));
      hits_total += hits;
    end
    power_up();
    note($sformatf("%0d points in all with the second stage falling at the handshake edge", hits_total));
  endtask

  // Noise-free 256-QAM on one group
  function automatic int field12(input logic [31:0] word, input int low);
    logic signed [11:0] value;
    value = word[low +: 12];
    return int'(value);
  endfunction

  function automatic logic [3:0] gray_code(input int level);
    int index;
    index = (level + 15) / 2;
    return 4'(index ^ (index >> 1));
  endfunction

  function automatic string complex_text(input int re, input int im);
    return $sformatf("%0d%s%0dj", re, im < 0 ? "-" : "+", im < 0 ? -im : im);
  endfunction

  task automatic test_noiseless_256qam();
    logic [31:0] channel [6] = '{32'h0C65_03E1, 32'h0CC6_0CA1, 32'h0D1E_0D3B, 32'h0D80_0CEE, 32'h0001_0001, 32'h0000_0000};
    int base [4] = '{13, 7, 1, 15};
    int inner [16] = '{15, 15, 1, 1, -1, -1, 15, -15, 1, 15, 13, 7, -15, 1, -1, 15};
    int levels [$];
    case_t named;
    int case_id;
    int sent;
    int skipped;
    int polls;

    // Level lists as {a0 real, a0 imaginary, a1 real, a1 imaginary}
    // The first pair and its quarter turns carry the largest z0.
    for (int turn = 0; turn < 4; turn++) begin
      int turned [4];
      foreach (base[k]) levels.push_back(base[k]);
      turned = '{-base[1], base[0], -base[3], base[2]};
      base = turned;
    end
    for (int corner = 0; corner < 16; corner++) begin
      for (int k = 0; k < 4; k++) levels.push_back(corner[k] ? -15 : 15);
    end
    foreach (inner[i]) levels.push_back(inner[i]);

    named.name = "noiseless_256qam";
    named.group_base = 0;
    named.group_count = 1;
    named.sub_base = 0;
    named.sub_count = 0;
    cases.push_back(named);
    case_id = cases.size() - 1;

    // Group 0 of slot 0, prepared and swapped in
    power_up();
    for (int k = 0; k < 6; k++) expect_write(STAGING_ADDR[k], channel[k], 4'hF, OKAY);
    expect_write(PREP_ADDR, 32'h0000_0000, 4'hF, OKAY);
    polls = 0;
    do begin
      axi_read(PREP_ADDR);
      if (!axi_completed || axi_response !== OKAY) fail("PREP read not answered OKAY");
      if (++polls > 100) fail("PREP stays busy");
    end while (axi_read_data[31]);
    swap_now();

    sent = 0;
    skipped = 0;
    for (int p = 0; p < levels.size(); p += 4) begin
      int y [4];
      bit fits;
      logic [15:0] bits;
      subcarrier_t item;
      int waited;

      // y = round(H a / 16)
      fits = 1;
      for (int row = 0; row < 2; row++) begin
        int sum_re;
        int sum_im;
        sum_re = 0;
        sum_im = 0;
        for (int column = 0; column < 2; column++) begin
          int h_re;
          int h_im;
          h_re = field12(channel[2 * row + column], 0);
          h_im = field12(channel[2 * row + column], 16);
          sum_re += h_re * levels[p + 2 * column] - h_im * levels[p + 2 * column + 1];
          sum_im += h_re * levels[p + 2 * column + 1] + h_im * levels[p + 2 * column];
        end
        y[2 * row] = (sum_re + 8) >>> 4;
        y[2 * row + 1] = (sum_im + 8) >>> 4;
      end
      foreach (y[k]) if (y[k] < -2048 || y[k] > 2047) fits = 0;
      if (!fits) begin
        skipped++;
        continue;
      end

      // Gray bits, stream 0 then stream 1, real part first, MSB first
      for (int k = 0; k < 4; k++) bits[15 - 4 * k -: 4] = gray_code(levels[p + k]);

      item.sample = {12'(y[3]), 12'(y[2]), 12'(y[1]), 12'(y[0])};
      item.tone = 10'(5 + sent % 11);
      item.qam = 4'hF;
      item.slot = 2'd0;
      item.count = 5'd16;
      item.tone_out = item.tone;
      item.data = 'x;
      item.case_id = case_id;
      item.line = sent + 1;
      item.lead = -1;
      source_queue.push_back(item);

      // Signs checked here, and the data then handed to the scoreboard,
      // which still checks count, tone and timing. The magnitudes rest on
      // channel preparation's weights, which this test does not model.
      waited = 0;
      forever begin
        next_edge();
        if (llr_valid === 1'b1 && expect_queue.size() != 0 && expect_queue[0].item.line == sent + 1) break;
        if (++waited > 200) fail($sformatf("no output for noise-free subcarrier %0d", sent + 1));
      end
      for (int k = 0; k < 16; k++) begin
        logic signed [5:0] value;
        value = llr_data[6 * k +: 6];
        if (bits[15 - k] ? value >= 0 : value <= 0) begin
          string shown;
          shown = "";
          for (int i = 0; i < 16; i++) shown = {shown, $sformatf(" %0d", $signed(llr_data[6 * i +: 6]))};
          fail($sformatf("noise-free subcarrier %0d (a0 = %s, a1 = %s, sample %h): LLR %0d is %0d, bit %0d sent; LLRs%s, bits %b",
                         sent + 1, complex_text(levels[p], levels[p + 1]), complex_text(levels[p + 2], levels[p + 3]), item.sample,
                         k, value, bits[15 - k], shown, bits));
        end
      end
      expect_queue[0].item.data = llr_data;
      wait_drain();
      sent++;
    end
    note($sformatf("%0d noise-free 256-QAM subcarriers checked, %0d pairs skipped with a sample outside 12 bits", sent, skipped));
  endtask

  // Main
  initial begin : main
    rst_n = 1;
    axi_aresetn = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    bist_en = 0;
    bist_addr = '0;
    bist_wdata = '0;
    bist_wmask = '0;
    bist_men = '0;
    bist_wen = '0;
    bist_ren = '0;
    axi_idle_pins();
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    for (int m = 0; m < 6; m++) begin
      for (int a = 0; a < 256; a++) begin
        macro_known[m][a] = 0;
        macro_either[m][a] = 0;
        macro_word[m][a] = '0;
        macro_other[m][a] = '0;
      end
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    drive_ns = $floor(period_ns * 1000.0 / 6.0) / 1000.0;
    fork
      run_clocks();
    join_none

    // Power-up is both resets together
    #(drive_ns);
    rst_n = 0;
    axi_aresetn = 0;
    note($sformatf("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload", "half", "idle": begin
        watchdog_cycles = SYMBOL_START + SYMBOL_CYCLES + 4000;
        test_symbol();
      end
      "basic", "extreme", "slots", "vectors": begin
        string names [$];
        watchdog_cycles = 300000;
        if (test_name == "vectors") names = '{"basic", "extreme", "slots"};
        else names.push_back(test_name);
        foreach (names[i]) test_vectors(names[i]);
      end
      "backpressure": test_backpressure();
      "swap": test_swap();
      "registers": test_registers();
      "memory": test_memory();
      "core_reset": begin
        watchdog_cycles = 300000;
        test_core_reset();
      end
      "resets": begin
        watchdog_cycles = 300000;
        test_resets();
      end
      "swap_pending_start", "reset_before_swap", "first_swap_waits", "table_rules": begin
        if (test_name inside {"swap_pending_start", "table_rules"}) test_swap_pending_start();
        if (test_name inside {"reset_before_swap", "table_rules"}) test_reset_before_swap();
        if (test_name inside {"first_swap_waits", "table_rules"}) test_first_swap_waits();
      end
      "access_cut", "noiseless_256qam", "boundary_cases": begin
        if (test_name inside {"access_cut", "boundary_cases"}) test_access_cut();
        if (test_name inside {"noiseless_256qam", "boundary_cases"}) test_noiseless_256qam();
      end
      default: fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
