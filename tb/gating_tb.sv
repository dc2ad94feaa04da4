`timescale 1ns/1ps
// Resets of each domain and BIST beside traffic, for the gated clocks of Guillemot-SAQ, and the
// register reads in the transfer right after a write
module gating_tb;
  import saq_tb_pkg::*;

  // ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic pix_valid = 1'b0;
  wire pix_ready;
  logic pix_sof = 1'b0;
  logic [79:0] pix_data = '0;
  wire rec_valid;
  logic rec_ready = 1'b0;
  wire [127:0] rec_data;
  logic [31:0] rt_target = '0;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  assign hready = hreadyout;

  guillemot_saq dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_sof(pix_sof),
    .pix_data(pix_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rt_target(rt_target),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int INTERVAL_LIMIT = saq_pkg::SB_ISSUE_CYCLES + saq_pkg::MAX_IDLE_CYCLES;
  localparam int BIST_CYCLES = 2560;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;

  localparam logic [3:0] IR_MBIST = 4'b1000;

  string test_name = "short_reset";
  bit verbose = 1'b0;
  saq_scoreboard model = new();

  // clocks, asynchronous to each other
  real core_period = 0.909;
  real core_drive = 0.227;
  real hclk_drive = 0.4;
  bit tck_enable = 1'b0;
  realtime core_edge_time = -1.0;
  realtime hclk_edge_time = -1.0;
  longint hclk_cycle = 0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    high = real'(int'(core_period * 500.0)) / 1000.0;
    core_drive = core_period * 0.25;
    forever begin
      #(core_period - high);
      core_edge_time = $realtime;
      clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  initial begin
    #0.337;
    forever begin
      hclk_edge_time = $realtime;
      hclk_cycle++;
      hclk = 1'b1;
      #1.25 hclk = 1'b0;
      #1.25;
    end
  end

  initial begin
    #2.71;
    forever begin
      wait (tck_enable);
      #5.0 tck = 1'b1;
      #5.0 tck = 1'b0;
    end
  end

  // errors and verdict
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(string why);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, why);
  endfunction

  function automatic void note(string what);
    $display("NOTE cycle %0d: %s", cycle, what);
  endfunction

  int unsigned record_state = 32'h2545_F491;
  int unsigned bus_state = 32'h7F4A_7C15;

  function automatic int unsigned xorshift(int unsigned x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int unsigned record_random();
    record_state = xorshift(record_state);
    return record_state;
  endfunction

  function automatic int unsigned bus_random();
    bus_state = xorshift(bus_state);
    return bus_state;
  endfunction

  // superblocks to send
  typedef struct {
    int unsigned seed;
    int kind;
    bit sof;
  } plan_t;

  plan_t plan [0:127];
  int plan_size = 0;

  function automatic int add_superblock(int unsigned seed, int kind, bit sof);
    plan[plan_size].seed = seed;
    plan[plan_size].kind = kind;
    plan[plan_size].sof = sof;
    plan_size++;
    return plan_size - 1;
  endfunction

  // port state sampled at the falling edge
  logic s_pix_ready = 1'b0;
  logic s_rec_valid = 1'b0;
  logic [127:0] s_rec_data = '0;
  logic s_hreadyout = 1'b1;
  logic s_hresp = 1'b0;
  logic [31:0] s_hrdata = '0;

  bit core_checks = 1'b0;
  bit bus_checks = 1'b0;

  // pixel and record bookkeeping
  bit pix_taken = 1'b0;
  bit rec_taken = 1'b0;
  longint beats_taken = 0;
  longint records_taken = 0;
  longint last_progress = 0;
  bit hold_check = 1'b0;
  logic [127:0] hold_data = '0;
  bit commit_busy = 1'b0;

  // Every record is logged at the cycle of its first offer, taken or not.
  longint offer_cycle [0:255];
  int offers = 0;
  bit offer_open = 1'b0;

  // the cycle in which rst_n rose, the third rising edge after it and the first beat taken since
  longint release_cycle = -1;
  longint ready_due = -1;
  longint first_beat_cycle = -1;

  // frame starts taken at the pixel port, and the hclk edge count at the last one
  int sof_taken = 0;
  longint sof_hclk = -1;

  // BIST window, in which pix_ready must stay low
  longint bist_low_from = -1;
  longint bist_low_until = -1;
  bit bist_window = 1'b0;

  always @(negedge clk_core) begin
    s_pix_ready = pix_ready;
    s_rec_valid = rec_valid;
    s_rec_data = rec_data;
    if (core_checks) begin
      if (!rst_n && (pix_ready !== 1'b0 || rec_valid !== 1'b0))
        fail($sformatf("transfer offered during rst_n: pix_ready %b rec_valid %b", pix_ready, rec_valid));
      if (rst_n && ($isunknown(pix_ready) || $isunknown(rec_valid)))
        fail("pix_ready or rec_valid unknown out of reset");
      if (rst_n && rec_valid === 1'b1 && $isunknown(rec_data))
        fail("rec_data unknown while rec_valid");
      if (rst_n && hold_check && (rec_valid !== 1'b1 || rec_data !== hold_data))
        fail($sformatf("record changed while waiting: rec_valid %b, %032h after %032h", rec_valid, rec_data, hold_data));
      if (rst_n && ready_due == cycle && pix_ready !== 1'b1)
        fail("pix_ready still low at the third rising edge after rst_n rose");
      if (bist_low_from >= 0 && cycle >= bist_low_from && cycle <= bist_low_until && pix_ready !== 1'b0)
        fail($sformatf("pix_ready high %0d cycles into a BIST run", cycle - bist_low_from + 16));
    end
  end

  // pix_ready and rec_valid fall at once with rst_n
  always @(negedge rst_n) begin
    model.core_reset();
    hold_check = 1'b0;
    offer_open = 1'b0;
    ready_due = -1;
    release_cycle = -1;
    first_beat_cycle = -1;
    if (core_checks) begin
      #0.001;
      if (pix_ready !== 1'b0 || rec_valid !== 1'b0)
        fail("pix_ready or rec_valid still high just after rst_n fell");
    end
  end

  // transfers
  always @(posedge clk_core) begin
    string why;
    expected_t e;

    cycle++;
    pix_taken = core_checks && rst_n && pix_valid && s_pix_ready === 1'b1;
    rec_taken = core_checks && rst_n && rec_ready && s_rec_valid === 1'b1;
    hold_check = core_checks && rst_n && s_rec_valid === 1'b1 && !rec_ready;
    hold_data = s_rec_data;

    if (pix_taken) begin
      if (pix_sof && commit_busy)
        fail("bench: a pix_sof beat was taken while a commit was in flight");
      model.accept(pix_data, pix_sof, longint'(rt_target));
      beats_taken++;
      if (pix_sof) begin
        sof_taken++;
        sof_hclk = hclk_cycle;
      end
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      last_progress = cycle;
    end

    if (core_checks && rst_n && s_rec_valid === 1'b1 && !offer_open) begin
      if (offers < 256)
        offer_cycle[offers] = cycle;
      offers++;
      offer_open = 1'b1;
    end

    if (rec_taken) begin
      offer_open = 1'b0;
      why = model.check(s_rec_data, e);
      if (why != "")
        fail(why);
      if (verbose)
        $display("record %0d at cycle %0d: frame %0d index %0d sof %b base_q %0d delta %012h action %0d pred %04h seg %012h bits %0d",
                 records_taken, cycle, e.frame, e.index, s_rec_data[120], s_rec_data[119:112], s_rec_data[111:64],
                 s_rec_data[123:122], s_rec_data[63:48], s_rec_data[47:0], e.bits);
      records_taken++;
      last_progress = cycle;
    end
  end

  // outputs leave registers, so they move only on their clock's rising edge or with rst_n
  always @(pix_ready or rec_valid or rec_data)
    if (core_checks && rst_n && $realtime != core_edge_time)
      fail("a clk_core output changed between rising edges");

  always @(hreadyout or hresp or hrdata)
    if (bus_checks && $realtime != hclk_edge_time)
      fail("an AHB output changed between rising edges of hclk");

  task automatic core_step();
    @(posedge clk_core);
    #(core_drive);
  endtask

  task automatic core_wait(int n);
    repeat (n) core_step();
  endtask

  // record sink
  int rec_mode = READY_ALWAYS;

  initial begin
    forever begin
      core_step();
      case (rec_mode)
        READY_ALWAYS:
          rec_ready = 1'b1;
        READY_NEVER:
          rec_ready = 1'b0;
        default:
          rec_ready = (record_random() % 100) >= 35;
      endcase
    end
  end

  // Pixel source. Beats follow each other without gaps, and a pix_sof beat waits while a commit is in flight.
  bit stream_abort = 1'b0;
  bit stream_done = 1'b1;
  bit stream_go = 1'b0;
  int stream_first = 0;
  int stream_last = 0;

  initial begin
    logic [79:0] data [512];
    forever begin
      wait (stream_go);
      for (int p = stream_first; p < stream_last && !stream_abort; p++) begin
        for (int b = 0; b < 512; b++)
          data[b] = saq_stimulus::beat(plan[p].seed, plan[p].kind, '0, 0, b);
        for (int b = 0; b < 512 && !stream_abort; b++) begin
          if (b == 0 && plan[p].sof)
            while (commit_busy && !stream_abort) begin
              pix_valid = 1'b0;
              pix_sof = 1'b0;
              core_step();
            end
          pix_valid = 1'b1;
          pix_data = data[b];
          pix_sof = plan[p].sof && b == 0;
          do
            core_step();
          while (!pix_taken && !stream_abort);
        end
      end
      pix_valid = 1'b0;
      pix_sof = 1'b0;
      stream_go = 1'b0;
      stream_done = 1'b1;
    end
  end

  task automatic wait_stream();
    while (!stream_done)
      core_step();
  endtask

  task automatic start_plan(int first, int last);
    wait_stream();
    stream_first = first;
    stream_last = last;
    stream_done = 1'b0;
    stream_go = 1'b1;
  endtask

  task automatic wait_beats(longint n);
    while (beats_taken < n)
      core_step();
  endtask

  task automatic wait_records(longint n);
    while (records_taken < n)
      core_step();
  endtask

  task automatic wait_offers(int n);
    while (offers < n)
      core_step();
  endtask

  // every expected record taken, then none extra
  task automatic drain();
    int waited = 0;
    wait_stream();
    while (model.queue.size() > 0 && waited < 3 * INTERVAL_LIMIT) begin
      core_step();
      waited++;
    end
    if (model.queue.size() > 0)
      fail($sformatf("%0d records expected and never taken", model.queue.size()));
    core_wait(300);
    if (model.beat_count != 0)
      fail($sformatf("bench: a superblock was left open with %0d beats", model.beat_count));
  endtask

  // AHB-Lite master: one process runs bus_ops back to back
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] rdata;
    int waits;
    longint done_cycle;
    longint phase_hclk;
    longint done_hclk;
  } bus_op_t;

  bus_op_t bus_ops [0:63];
  int bus_count = 0;
  bit bus_busy = 1'b0;
  bit bus_go = 1'b0;
  bit bus_aligned = 1'b0;
  bit hresetn_seen_low = 1'b0;
  reg_image_t shadow;

  always @(posedge hclk)
    hresetn_seen_low = !hresetn;

  always @(negedge hclk) begin
    s_hreadyout = hreadyout;
    s_hresp = hresp;
    s_hrdata = hrdata;
    if (bus_checks) begin
      if (hresp !== 1'b0)
        fail($sformatf("hresp is %b, not OKAY", hresp));
      if (hresetn_seen_low && hreadyout !== 1'b1)
        fail("hreadyout low during hresetn");
      if ($isunknown(hreadyout))
        fail("hreadyout unknown");
    end
  end

  task automatic bus_clear();
    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1'b1;
    bus_count = 0;
  endtask

  function automatic void bus_add(bit write, logic [11:0] addr, logic [31:0] data);
    bus_ops[bus_count].write = write;
    bus_ops[bus_count].addr = addr;
    bus_ops[bus_count].data = data;
    bus_ops[bus_count].rdata = 'x;
    bus_ops[bus_count].waits = 0;
    bus_ops[bus_count].done_cycle = -1;
    bus_ops[bus_count].phase_hclk = -1;
    bus_ops[bus_count].done_hclk = -1;
    bus_count++;
  endfunction

  // With bus_aligned set, the caller stands a drive delay after a rising edge of hclk and the
  // first address phase is sampled at the next one.
  initial begin
    int next;
    int busy;
    bit ready;
    forever begin
      wait (bus_go);
      next = 0;
      busy = -1;
      if (!bus_aligned) begin
        @(posedge hclk);
        #(hclk_drive);
      end
      while (next < bus_count || busy >= 0) begin
        if (next < bus_count) begin
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = bus_ops[next].addr;
          hwrite = bus_ops[next].write;
        end else begin
          hsel = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
        end
        if (busy >= 0 && bus_ops[busy].write)
          hwdata = bus_ops[busy].data;
        @(posedge hclk);
        ready = s_hreadyout === 1'b1;
        if (busy >= 0) begin
          if (ready) begin
            if (!bus_ops[busy].write)
              bus_ops[busy].rdata = s_hrdata;
            bus_ops[busy].done_cycle = cycle;
            bus_ops[busy].done_hclk = hclk_cycle;
            busy = -1;
          end else begin
            bus_ops[busy].waits++;
            if (bus_ops[busy].waits > 2000) begin
              fail($sformatf("AHB transfer to %03h wait-stated for 2000 cycles", bus_ops[busy].addr));
              busy = -1;
            end
          end
        end
        if (ready && next < bus_count) begin
          bus_ops[next].phase_hclk = hclk_cycle;
          busy = next;
          next++;
        end
        #(hclk_drive);
      end
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      last_progress = cycle;
      bus_go = 1'b0;
    end
  end

  task automatic bus_run(bit aligned);
    bus_aligned = aligned;
    bus_go = 1'b1;
    wait (!bus_go);
    bus_busy = 1'b0;
  endtask

  function automatic int slot_of(logic [11:0] addr);
    if (addr >= 12'h008 && addr <= 12'h014)
      return (int'(addr) - 8) / 4;
    if (addr >= 12'h020 && addr <= 12'h03C)
      return 4 + (int'(addr) - 32) / 4;
    return -1;
  endfunction

  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    int slot = slot_of(addr);
    if (slot >= 0)
      shadow[slot] = data & reg_mask(slot);
  endfunction

  task automatic bus_write(logic [11:0] addr, logic [31:0] data);
    bus_clear();
    bus_add(1'b1, addr, data);
    bus_run(1'b0);
    note_write(addr, data);
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] data);
    bus_clear();
    bus_add(1'b0, addr, '0);
    bus_run(1'b0);
    data = bus_ops[0].rdata;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] got;
    bus_read(addr, got);
    if (got !== want)
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, addr, got, want));
  endtask

  task automatic program_image(reg_image_t image);
    bus_clear();
    for (int slot = 0; slot < 12; slot++)
      bus_add(1'b1, reg_address(slot), image[slot]);
    bus_run(1'b0);
    for (int slot = 0; slot < 12; slot++)
      note_write(reg_address(slot), image[slot]);
  endtask

  // every configuration register, CTRL and ID against what software wrote
  task automatic expect_registers(string what);
    bus_clear();
    bus_add(1'b0, ADDR_CTRL, 0);
    bus_add(1'b0, ADDR_ID, 0);
    for (int slot = 0; slot < 12; slot++)
      bus_add(1'b0, reg_address(slot), 0);
    bus_run(1'b0);
    if (bus_ops[0].rdata !== 32'h0)
      fail($sformatf("%s: CTRL read %08h", what, bus_ops[0].rdata));
    if (bus_ops[1].rdata !== ID_VALUE)
      fail($sformatf("%s: ID read %08h", what, bus_ops[1].rdata));
    for (int slot = 0; slot < 12; slot++)
      if (bus_ops[2 + slot].rdata !== shadow[slot])
        fail($sformatf("%s: register %03h read %08h, expected %08h", what, reg_address(slot),
                       bus_ops[2 + slot].rdata, shadow[slot]));
  endtask

  task automatic wait_commit_done(string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      bus_read(ADDR_CTRL, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 400);
    if (value[0] !== 1'b0)
      fail($sformatf("%s: CTRL.COMMIT still reads %b after %0d polls", what, value[0], polls));
  endtask

  task automatic commit(string what);
    commit_busy = 1'b1;
    model.commit(config_of(shadow));
    bus_write(ADDR_CTRL, 32'h1);
    wait_commit_done(what);
    commit_busy = 1'b0;
  endtask

  function automatic reg_image_t make_image(int base_q, int step, int lambda, int band, int w, int h);
    reg_image_t image = reset_image();
    image[0] = {13'b0, 3'(step), 8'b0, 8'(base_q)};
    image[1] = {16'b0, 16'(lambda)};
    image[2] = {8'b0, 24'(band)};
    image[3] = {9'b0, 7'(h), 9'b0, 7'(w)};
    return image;
  endfunction

  function automatic reg_image_t with_segment(reg_image_t image, int s, int dinit, int dmin, int dmax);
    image[4 + s] = seg_word(dinit, dmin, dmax);
    return image;
  endfunction

  // initial deltas spread over the range, each segment with bounds of its own
  function automatic reg_image_t bounded_spread(reg_image_t image, int first, int stride);
    int d;
    for (int s = 0; s < 8; s++) begin
      d = clamp(first + stride * s, -32, 31);
      image = with_segment(image, s, d, clamp(d - 4 - s, -32, 31), clamp(d + 3 + s, -32, 31));
    end
    return image;
  endfunction

  task automatic expect_status(logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] got;
    bus_read(ADDR_STATUS, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, got, want, mask));
  endtask

  // Frame statistics. Set n of the hclk side is model.sent[stat_offset + n - 1]; hresetn restarts
  // the numbering, and a set lost in a core reset is taken out of model.sent.
  int stat_offset = 0;

  // Core cycles by which rst_n falls ahead of the statistics set showing on hclk. With the
  // polling delay this puts the fall between the request's rise and its capture.
  int reset_lead = 11;

  task automatic read_statistics(output logic [31:0] sb, output logic [31:0] bits,
                                 output logic [31:0] distortion, output logic [31:0] activity,
                                 output bit steady);
    bus_clear();
    bus_add(1'b0, ADDR_STAT_SB, 0);
    bus_add(1'b0, ADDR_STAT_BITS, 0);
    bus_add(1'b0, ADDR_STAT_DIST, 0);
    bus_add(1'b0, ADDR_STAT_ACT, 0);
    bus_add(1'b0, ADDR_STAT_SB, 0);
    bus_run(1'b0);
    sb = bus_ops[0].rdata;
    bits = bus_ops[1].rdata;
    distortion = bus_ops[2].rdata;
    activity = bus_ops[3].rdata;
    steady = bus_ops[4].rdata === sb;
  endtask

  function automatic bit statistics_match(int set_number, logic [31:0] sb, logic [31:0] bits,
                                          logic [31:0] distortion, logic [31:0] activity);
    statistics_t want;
    if (set_number == 0)
      want = '{0, 0, 0, 0};
    else
      want = model.sent[stat_offset + set_number - 1];
    return sb === {16'(set_number), 16'(want.count)} && bits === 32'(want.bits)
           && distortion === 32'(want.distortion) && activity === 32'(want.activity);
  endfunction

  task automatic expect_statistics(int set_number, string what);
    logic [31:0] sb;
    logic [31:0] bits;
    logic [31:0] distortion;
    logic [31:0] activity;
    bit steady;
    if (stat_offset + set_number > model.sent.size()) begin
      fail($sformatf("bench: %s expects statistics set %0d, only %0d sent", what, set_number,
                     model.sent.size() - stat_offset));
      return;
    end
    read_statistics(sb, bits, distortion, activity, steady);
    if (verbose)
      $display("statistics at cycle %0d: set %0d count %0d bits %0d distortion %0d activity %0d",
               cycle, sb[31:16], sb[11:0], bits, distortion, activity);
    if (!steady)
      fail($sformatf("%s: STAT_SB moved during the read with no new set due", what));
    if (!statistics_match(set_number, sb, bits, distortion, activity))
      fail($sformatf("%s: set %0d count %0d bits %0d distortion %0d activity %0d, expected set %0d",
                     what, sb[31:16], sb[15:0], bits, distortion, activity, set_number));
  endtask

  // The statistics set that a frame start sends crosses a few hclk cycles after the superblock before
  // it is decided. This measures, from the first offer of that superblock's record, the core cycles
  // until STAT_SB shows the new set, by reading it back to back.
  task automatic measure_crossing(int record_number, int set_number, output int offset);
    logic [31:0] sb;
    longint seen = -1;
    longint limit = cycle + 3 * INTERVAL_LIMIT;
    offset = -1;
    while (seen < 0 && cycle < limit) begin
      bus_clear();
      for (int i = 0; i < 8; i++)
        bus_add(1'b0, ADDR_STAT_SB, 0);
      bus_run(1'b0);
      for (int i = 0; i < 8 && seen < 0; i++)
        if (bus_ops[i].rdata[31:16] === 16'(set_number))
          seen = bus_ops[i].done_cycle;
    end
    if (seen < 0 || offers <= record_number) begin
      fail($sformatf("bench: statistics set %0d never seen after record %0d", set_number, record_number));
      return;
    end
    offset = int'(seen - offer_cycle[record_number]);
    note($sformatf("statistics set %0d shown %0d cycles after record %0d was offered", set_number, offset, record_number));
  endtask

  // background reads of the configuration registers
  bit bus_background = 1'b0;
  bit background_done = 1'b1;

  task automatic background_reads();
    int slot;
    background_done = 1'b0;
    while (bus_background) begin
      slot = int'(bus_random() % 12);
      bus_clear();
      bus_add(1'b0, ADDR_ID, 0);
      bus_add(1'b0, reg_address(slot), 0);
      bus_run(1'b0);
      if (bus_ops[0].rdata !== ID_VALUE)
        fail($sformatf("ID read %08h in background traffic", bus_ops[0].rdata));
      if (bus_ops[1].rdata !== shadow[slot])
        fail($sformatf("register %03h read %08h in background traffic, expected %08h",
                       reg_address(slot), bus_ops[1].rdata, shadow[slot]));
      repeat (int'(bus_random() % 3)) @(posedge hclk);
    end
    background_done = 1'b1;
  endtask

  task automatic start_background();
    bus_background = 1'b1;
    background_done = 1'b0;
    fork
      background_reads();
    join_none
  endtask

  task automatic stop_background();
    bus_background = 1'b0;
    while (!background_done)
      @(posedge hclk);
  endtask

  // TAP master
  task automatic tap_cycle(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #1.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(logic [3:0] code);
    bit ignored;
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++)
      tap_cycle(i == 3, code[i], ignored);
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_dr(int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit ignored;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++)
      tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_bist_status(output logic [2:0] status);
    logic [31:0] got;
    tap_ir(IR_MBIST);
    tap_dr(3, 32'b000, got);
    status = got[2:0];
  endtask

  // resets at start: rst_n and trst_n act at once, hresetn at the next hclk edge
  task automatic bring_up();
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(posedge clk_core);
    core_checks = 1'b1;
    repeat (2) @(posedge hclk);
    bus_checks = 1'b1;
    repeat (6) @(posedge clk_core);
    #0.13;
    trst_n = 1'b1;
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    shadow = reset_image();
    stat_offset = model.sent.size();
    @(posedge clk_core);
    #(core_drive);
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_due = cycle + 3;
  endtask

  // rst_n rises a drive delay after a rising edge of clk_core
  task automatic release_core_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_due = cycle + 3;
  endtask

  // A beat on offer from the release must be taken on the edge that follows pix_ready's rise.
  task automatic expect_first_beat(string what);
    while (first_beat_cycle < 0 && cycle < release_cycle + 20)
      core_step();
    if (first_beat_cycle < 0)
      fail($sformatf("%s: no beat taken in 20 cycles after rst_n rose", what));
    else if (first_beat_cycle > ready_due + 1)
      fail($sformatf("%s: the first beat was taken %0d cycles after rst_n rose", what, first_beat_cycle - release_cycle));
    else if (verbose)
      note($sformatf("%s: first beat taken %0d cycles after rst_n rose", what, first_beat_cycle - release_cycle));
  endtask

  // runs

  // Design review G3. The restart set of the rate controller follows registers that reset, so after a
  // core reset shorter than a cycle, which gives two edges, the first superblock must still quantize
  // with the reset configuration's indices.
  task automatic run_short_reset();
    reg_image_t image;
    int first;
    longint mark;

    bring_up();
    image = bounded_spread(make_image(60, 2, 300, 200, 2, 1), -27, 8);
    program_image(image);
    commit("short reset, configuration in force");
    rt_target = 32'd39000;

    // The frame start takes it. The first record waits, so the reset finds it in the record buffer,
    // the second superblock in the lanes and the first one's word in the frame sums.
    rec_mode = READY_NEVER;
    first = plan_size;
    void'(add_superblock(32'h5407_0000, KIND_MIXED, 1'b1));
    void'(add_superblock(32'h5407_0001, KIND_MIXED, 1'b0));
    start_plan(first, first + 2);
    wait_beats(512 + 200);
    expect_statistics(1, "empty statistics at the first frame start");

    // a commit pending in the core, which the reset must drop
    program_image(bounded_spread(make_image(200, 5, 20, 50, 2, 1), 20, -6));
    commit("short reset, pending commit");
    core_wait(40);
    if (s_rec_valid !== 1'b1 || pix_valid !== 1'b1)
      fail($sformatf("bench: the short reset comes with rec_valid %b and pix_valid %b", s_rec_valid, pix_valid));

    // rst_n low for 0.4 of a period between two rising edges, and the next superblock on offer at once
    stream_abort = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_n = 1'b0;
    #(core_period * 0.4);
    release_core_reset();
    wait_stream();
    stream_abort = 1'b0;
    rec_mode = READY_ALWAYS;
    rt_target = 32'd18900;
    mark = beats_taken;
    first = plan_size;
    void'(add_superblock(32'h5407_1000, KIND_MIXED, 1'b1));
    void'(add_superblock(32'h5407_1001, KIND_MIXED, 1'b0));
    void'(add_superblock(32'h5407_1002, KIND_MIXED, 1'b1));
    start_plan(first, first + 3);
    expect_first_beat("short reset");
    wait_beats(mark + 200);
    expect_statistics(2, "empty statistics at the first frame start after the short reset");
    expect_status(32'h3F, 32'h0, "STATUS after the short reset");
    drain();
    expect_statistics(3, "statistics of the two superblocks after the short reset");
    expect_registers("registers after the short reset");
  endtask

  // Design review G1. hresetn alone in mid-traffic must clear every AHB-visible register, the
  // statistics included, take no transfer, serve the first one after it and leave clk_core running.
  task automatic run_hreset();
    reg_image_t image;
    reg_image_t pending;
    logic [31:0] sb;
    logic [31:0] bits;
    logic [31:0] distortion;
    logic [31:0] activity;
    bit steady;
    int first;
    int offset;
    int base;

    bring_up();
    image = bounded_spread(make_image(100, 3, 150, 500, 2, 1), -24, 7);
    program_image(image);
    commit("hreset, configuration in force");
    rt_target = 32'd37000;
    rec_mode = READY_RANDOM;

    // frames A, B, C and the start of D, two superblocks each
    first = plan_size;
    for (int i = 0; i < 7; i++)
      void'(add_superblock(32'h4B5E_0000 + 32'(i), KIND_MIXED, i % 2 == 0));
    start_plan(first, first + 7);

    // set 2, frame A's, crosses at B's start
    measure_crossing(1, 2, offset);
    wait_beats(2 * 512 + 200);
    expect_statistics(2, "statistics of frame A before hresetn");
    expect_status(32'h3F, 32'h20, "STATUS of frame B before hresetn");

    // a commit pending in clk_core across hresetn, applied at C's start
    pending = bounded_spread(make_image(90, 2, 400, 300, 2, 1), 9, -5);
    program_image(pending);
    commit("hreset, pending across hresetn");

    // Mid-traffic in frame B with reads going on, hresetn low for five hclk edges. The five
    // transfers whose address phases fall on those edges must be ignored, the last one although
    // its data phase comes after the release. The first address phase after it is a write.
    wait_beats(3 * 512 + 200);
    start_background();
    repeat (40) @(posedge hclk);
    stop_background();
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b0;
    base = model.sent.size();
    bus_clear();
    bus_add(1'b1, reg_address(1), 32'h0000_BEEF);
    bus_add(1'b1, ADDR_CTRL, 32'h1);
    bus_add(1'b0, ADDR_STAT_SB, 0);
    bus_add(1'b1, reg_address(4), 32'h0015_2A15);
    bus_add(1'b1, reg_address(5), 32'h0000_0000);
    bus_add(1'b1, reg_address(2), 32'h0000_0777);
    bus_add(1'b0, reg_address(2), 0);
    bus_add(1'b0, ADDR_CTRL, 0);
    bus_add(1'b0, ADDR_STATUS, 0);
    bus_add(1'b0, ADDR_STAT_SB, 0);
    bus_add(1'b0, ADDR_STAT_BITS, 0);
    bus_add(1'b0, ADDR_STAT_DIST, 0);
    bus_add(1'b0, ADDR_STAT_ACT, 0);
    fork
      bus_run(1'b1);
      begin
        repeat (5) @(posedge hclk);
        #(hclk_drive);
        hresetn = 1'b1;
      end
    join
    shadow = reset_image();
    stat_offset = base;
    note_write(reg_address(2), 32'h0000_0777);
    for (int i = 0; i < 5; i++)
      if (bus_ops[i].waits != 0)
        fail($sformatf("transfer %0d during hresetn wait-stated", i));
    if (bus_ops[5].waits != 0 || bus_ops[6].rdata !== 32'h0000_0777)
      fail($sformatf("first write after hresetn: %0d wait states, BAND read back %08h", bus_ops[5].waits, bus_ops[6].rdata));
    if (bus_ops[7].rdata !== 32'h0)
      fail($sformatf("CTRL read %08h after hresetn and a COMMIT written in it", bus_ops[7].rdata));
    if (bus_ops[8].rdata[0] !== 1'b0)
      fail($sformatf("STATUS read %08h after hresetn, commit in flight", bus_ops[8].rdata));
    for (int i = 9; i < 13; i++)
      if (bus_ops[i].rdata !== 32'h0)
        fail($sformatf("statistics register %03h read %08h after hresetn", bus_ops[i].addr, bus_ops[i].rdata));
    expect_registers("registers after hresetn");
    expect_status(32'h3F, 32'h20, "STATUS of frame B after hresetn");
    expect_statistics(0, "statistics after hresetn");

    // A second hresetn while C's start sends set 3 across: the set arrives whole after the release
    // with sequence number 1, or was taken before the reset and cleared by it.
    wait_offers(4);
    while (cycle < offer_cycle[3] + offset - 12)
      core_step();
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    bus_clear();
    bus_add(1'b0, ADDR_STAT_SB, 0);
    bus_add(1'b0, reg_address(2), 0);
    bus_run(1'b1);
    shadow = reset_image();
    if (bus_ops[0].rdata !== 32'h0)
      fail($sformatf("STAT_SB read %08h in the first cycle after the second hresetn", bus_ops[0].rdata));
    if (bus_ops[1].rdata !== shadow[2])
      fail($sformatf("BAND read %08h after the second hresetn", bus_ops[1].rdata));
    repeat (20) @(posedge hclk);
    read_statistics(sb, bits, distortion, activity, steady);
    stat_offset = model.sent.size() - 1;
    if (sb[31:16] == 16'd1 && statistics_match(1, sb, bits, distortion, activity)) begin
      note("the set crossing at the second hresetn arrived after it with sequence number 1");
    end else begin
      stat_offset = model.sent.size();
      if (!statistics_match(0, sb, bits, distortion, activity))
        fail($sformatf("statistics after the second hresetn: set %0d count %0d bits %0d, neither cleared nor the whole set in flight",
                       sb[31:16], sb[11:0], bits));
      else
        note("the set crossing at the second hresetn was taken before it and cleared");
    end

    // D's start sends frame C's statistics, which ran on the pending configuration
    wait_beats(6 * 512 + 200);
    expect_statistics(stat_offset == model.sent.size() - 2 ? 2 : 1, "statistics of frame C after two hresetn");
    drain();
    expect_registers("registers at the end");
  endtask

  // rst_n alone in mid-traffic, twice: first with beats streaming, a record waiting and a statistics
  // set crossing to hclk, then inside a frame with a record waiting, a word in the frame sums and a
  // commit pending. After each, a beat and a new rate target in the first cycle, with bus reads going
  // on throughout.
  task automatic run_core_reset();
    reg_image_t image;
    logic [31:0] sb;
    logic [31:0] bits;
    logic [31:0] distortion;
    logic [31:0] activity;
    bit steady;
    int first;
    int offset;
    int sets_before;
    longint beats_before;
    longint records_after;
    longint mark;

    bring_up();
    image = bounded_spread(make_image(90, 2, 200, 400, 2, 1), -20, 6);
    program_image(image);
    commit("core reset, configuration in force");
    rt_target = 32'd42000;
    rec_mode = READY_ALWAYS;

    // frames W and X, and Y's start, which the reset cuts
    first = plan_size;
    for (int i = 0; i < 6; i++)
      void'(add_superblock(32'hC0E5_0000 + 32'(i), KIND_MIXED, i % 2 == 0));
    start_plan(first, first + 6);
    measure_crossing(1, 2, offset);
    wait_beats(2 * 512 + 200);
    expect_statistics(2, "statistics of frame W");

    // X1's record is held back, so it waits in the record buffer while Y starts
    wait_records(3);
    rec_mode = READY_NEVER;
    beats_before = beats_taken;
    wait_offers(4);
    start_background();
    while (cycle < offer_cycle[3] + offset - reset_lead)
      core_step();
    sets_before = model.sent.size();
    if (sets_before != stat_offset + 3)
      fail($sformatf("bench: %0d statistics sets sent when rst_n falls, expected 3", sets_before - stat_offset));
    if (s_rec_valid !== 1'b1 || pix_valid !== 1'b1 || beats_taken == beats_before)
      fail($sformatf("bench: rst_n falls with rec_valid %b, pix_valid %b and %0d beats taken since record 2",
                     s_rec_valid, pix_valid, beats_taken - beats_before));
    stream_abort = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.7);
    rst_n = 1'b0;
    wait_stream();
    stream_abort = 1'b0;

    // Z0 on the reset configuration, on offer from the release; Z1 starts a frame on a new commit
    mark = beats_taken;
    first = plan_size;
    void'(add_superblock(32'hC0E5_1000, KIND_MIXED, 1'b0));
    void'(add_superblock(32'hC0E5_1001, KIND_MIXED, 1'b1));
    void'(add_superblock(32'hC0E5_1002, KIND_MIXED, 1'b0));
    start_plan(first, first + 3);
    rec_mode = READY_ALWAYS;
    core_wait(5);
    release_core_reset();
    records_after = records_taken;
    rt_target = 32'd19500;
    expect_first_beat("first core reset");
    repeat (40) @(posedge hclk);
    stop_background();

    // the hclk side untouched, and the set in flight whole or lost
    read_statistics(sb, bits, distortion, activity, steady);
    if (sb[31:16] == 16'd3 && statistics_match(3, sb, bits, distortion, activity)) begin
      note("the set crossing at rst_n arrived whole");
    end else if (statistics_match(2, sb, bits, distortion, activity)) begin
      note("the set crossing at rst_n was lost whole");
      model.sent.delete(sets_before - 1);
    end else begin
      fail($sformatf("statistics after rst_n: set %0d count %0d bits %0d, neither set 2 nor the whole set 3",
                     sb[31:16], sb[11:0], bits));
    end
    expect_registers("registers after the first core reset");
    expect_status(32'h3F, 32'h0, "STATUS after the first core reset");
    program_image(bounded_spread(make_image(140, 4, 100, 800, 2, 1), 12, -4));
    commit("core reset, commit after the first");
    wait_beats(mark + 512 + 200);
    expect_statistics(model.sent.size() - stat_offset, "statistics of the superblock after the first core reset");

    // Z1's record waits, Z2 is in the lanes, Z1's word is in the sums and a commit is pending
    wait_records(records_after + 1);
    rec_mode = READY_NEVER;
    program_image(bounded_spread(make_image(30, 7, 900, 100, 2, 1), 25, -7));
    commit("core reset, commit pending at the second");
    wait_beats(mark + 2 * 512 + 300);
    start_background();
    core_wait(20);
    if (s_rec_valid !== 1'b1 || pix_valid !== 1'b1)
      fail($sformatf("bench: the second rst_n falls with rec_valid %b and pix_valid %b", s_rec_valid, pix_valid));
    stream_abort = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.6);
    rst_n = 1'b0;
    wait_stream();
    stream_abort = 1'b0;

    mark = beats_taken;
    first = plan_size;
    void'(add_superblock(32'hC0E5_2000, KIND_MIXED, 1'b0));
    void'(add_superblock(32'hC0E5_2001, KIND_MIXED, 1'b0));
    void'(add_superblock(32'hC0E5_2002, KIND_MIXED, 1'b1));
    start_plan(first, first + 3);
    rec_mode = READY_ALWAYS;
    core_wait(3);
    release_core_reset();
    rt_target = 32'd19000;
    expect_first_beat("second core reset");
    repeat (40) @(posedge hclk);
    stop_background();
    expect_registers("registers after the second core reset");
    expect_statistics(model.sent.size() - stat_offset, "statistics kept through the second core reset");
    expect_status(32'h3F, 32'h0, "STATUS after the second core reset");
    wait_beats(mark + 2 * 512 + 200);
    expect_statistics(model.sent.size() - stat_offset, "statistics of the two superblocks after the second core reset");
    drain();
  endtask

  // A BIST run through the TAP between frames, then whole frames on a configuration committed
  // during the run: records, prediction and statistics.
  task automatic run_bist_frame();
    reg_image_t image;
    logic [31:0] value;
    logic [31:0] got;
    logic [2:0] status;
    bit seen_running;
    bit ignored;
    longint start_cycle;
    int first;

    bring_up();
    tck_enable = 1'b1;
    tap_cycle(1'b0, 1'b0, ignored);
    image = bounded_spread(make_image(110, 1, 256, 600, 2, 1), -16, 5);
    program_image(image);
    commit("bist, first configuration");
    rt_target = 32'd45000;
    rec_mode = READY_ALWAYS;
    tap_bist_status(status);
    if (status !== 3'b000)
      fail($sformatf("MBIST status %03b before any run", status));

    // frame P
    first = plan_size;
    void'(add_superblock(32'hB15F_0000, KIND_MIXED, 1'b1));
    void'(add_superblock(32'hB15F_0001, KIND_MIXED, 1'b0));
    start_plan(first, first + 2);
    drain();

    // the configuration of the next frames, pending in clk_core through the run
    program_image(bounded_spread(make_image(70, 2, 180, 400, 2, 1), 18, -5));
    commit("bist, configuration after the run");

    // start through the MBIST register, with frame Q's first beat on offer throughout
    tap_ir(IR_MBIST);
    tap_dr(3, 32'b001, got);
    model.bist_started();
    start_cycle = cycle;
    bist_window = 1'b1;
    bist_low_from = start_cycle + 16;
    bist_low_until = start_cycle + BIST_CYCLES - 100;
    first = plan_size;
    for (int i = 0; i < 5; i++)
      void'(add_superblock(32'hB15F_1000 + 32'(i % 2), KIND_MIXED, i % 2 == 0));
    start_plan(first, first + 5);

    seen_running = 1'b0;
    do begin
      bus_read(ADDR_STATUS, value);
      if (value[4] === 1'b1)
        seen_running = 1'b1;
    end while (value[2] !== 1'b1 && cycle < start_cycle + 4 * BIST_CYCLES);
    if (value[2] !== 1'b1)
      fail($sformatf("BIST not done %0d cycles after its start", cycle - start_cycle));
    else if (cycle > start_cycle + BIST_CYCLES + 400)
      fail($sformatf("BIST done seen %0d cycles after its start", cycle - start_cycle));
    if (value[3] !== 1'b0)
      fail("BIST fail bit set");
    if (!seen_running)
      fail("STATUS never showed BIST running");
    bist_window = 1'b0;
    bist_low_from = -1;
    tap_bist_status(status);
    if (status !== 3'b001)
      fail($sformatf("MBIST status %03b after the run, expected done only", status));

    // Q after the run is not predicted, R is predicted from Q, and S's start sends R's statistics
    wait_beats(2 * 512 + 200);
    expect_status(32'h3F, 32'h04, "STATUS in frame Q after BIST");
    expect_statistics(2, "statistics of frame P");
    wait_beats(4 * 512 + 200);
    expect_statistics(3, "statistics of frame Q");
    expect_status(32'h3F, 32'h24, "STATUS in frame R");
    wait_beats(6 * 512 + 200);
    expect_statistics(4, "statistics of frame R");
    drain();
    expect_statistics(4, "statistics at the end");
  endtask

  // A commit that arrives after a frame's pix_sof beat, while the superblock before it is still in
  // the lanes, stays pending for the next frame. The frame must run on the configuration that its
  // pix_sof beat took, although the new one reaches the core before that frame's broadcast.
  task automatic run_second_commit();
    reg_image_t image;
    int first;
    longint sof_cycle;

    bring_up();
    rt_target = 32'd40000;
    rec_mode = READY_ALWAYS;

    // three frames of one superblock, the first on the reset configuration
    first = plan_size;
    for (int i = 0; i < 3; i++)
      void'(add_superblock(32'h2C0A_0000 + 32'(i), KIND_MIXED, 1'b1));
    start_plan(first, first + 3);

    // frame 2's configuration, pending from inside frame 1
    wait_beats(100);
    program_image(bounded_spread(make_image(80, 2, 200, 300, 2, 1), -18, 5));
    commit("second commit, taken by frame 2");

    // frame 3's configuration, written now and committed right after frame 2's first beat
    image = bounded_spread(make_image(170, 6, 40, 900, 2, 1), 14, -4);
    program_image(image);
    wait_beats(512 + 1);
    sof_cycle = cycle;
    commit("second commit, pending for frame 3");
    if (offers != 0)
      fail($sformatf("bench: the second commit was done %0d cycles after frame 2's first beat, with frame 1's record offered",
                     cycle - sof_cycle));
    else
      note($sformatf("second commit done %0d cycles after frame 2's first beat, before frame 1's record", cycle - sof_cycle));

    drain();
    expect_registers("registers after the second commit");
  endtask

  // Stuck cells for BIST. gating_stuck_cell, bound into every SRAM model, clears one bit of one row
  // after every edge of its macro's clock while stuck_bank names its bank.
  int stuck_bank = -1;

  bind fakeram_256x128 gating_stuck_cell u_stuck (.clk(clk));

  task automatic start_bist(output longint start_cycle);
    logic [31:0] got;
    tap_ir(IR_MBIST);
    tap_dr(3, 32'b001, got);
    model.bist_started();
    start_cycle = cycle;
  endtask

  // STATUS until BIST fail or done shows, and the cycles since the start
  task automatic poll_bist(longint start_cycle, output logic [31:0] value);
    do
      bus_read(ADDR_STATUS, value);
    while (value[3] !== 1'b1 && value[2] !== 1'b1 && cycle < start_cycle + 2 * BIST_CYCLES);
  endtask

  // A cell stuck at 0 in each bank in turn must fail BIST. Once the fail shows, rst_n stops the
  // run. Then a run with every cell good must pass.
  task automatic run_bist_stuck();
    logic [31:0] value;
    logic [2:0] status;
    bit ignored;
    longint start_cycle;

    bring_up();
    tck_enable = 1'b1;
    tap_cycle(1'b0, 1'b0, ignored);

    for (int b = 0; b < 8; b++) begin
      stuck_bank = b;
      start_bist(start_cycle);
      poll_bist(start_cycle, value);
      if (value[3] !== 1'b1)
        fail($sformatf("BIST with a stuck cell in bank %0d: STATUS %08h after %0d cycles, no fail",
                       b, value, cycle - start_cycle));
      else if (verbose)
        note($sformatf("bank %0d: BIST fail seen %0d cycles after the start", b, cycle - start_cycle));
      stuck_bank = -1;

      // stop the run
      @(posedge clk_core);
      #(core_period * 0.6);
      rst_n = 1'b0;
      core_wait(4);
      release_core_reset();
      core_wait(40);
      expect_status(32'h1C, 32'h0, $sformatf("STATUS after rst_n stopped the run with bank %0d stuck", b));
    end

    start_bist(start_cycle);
    poll_bist(start_cycle, value);
    if (value[2] !== 1'b1 || value[3] !== 1'b0)
      fail($sformatf("BIST with every cell good: STATUS %08h after %0d cycles", value, cycle - start_cycle));
    tap_bist_status(status);
    if (status !== 3'b001)
      fail($sformatf("MBIST status %03b after the good run, expected done only", status));
  endtask

  // Core resets against the commit handshake

  localparam real CORE_RESET_LONG_NS = 2700.0;
  localparam int RESET_REACH = 3;
  localparam int RESET_RELEASE_LIMIT = 7;
  localparam int RESET_WRITE_LIMIT = 3;
  localparam int AFTER_RISE_WATCH = 32;
  localparam int RETAKE_LIMIT = 200;

  longint core_reset_fall_hclk = -1;
  longint core_reset_rise_hclk = -1;
  int handshake_shortest = -1;

  // worst figures of a run
  int waiting_write_worst = -1;
  int reset_write_worst = -1;
  int dropped_zero_worst = -1;
  int retaken_zero_best = -1;
  int retaken_zero_worst = -1;

  // With stall_check set, hreadyout may be low while rst_n is low for a transfer issued up to three
  // hclk cycles after the fall until seven cycles after it, and otherwise for two wait states. One
  // error per reset.
  bit stall_check = 1'b0;
  bit stall_reported = 1'b0;
  int stall_cycles = 0;
  longint stall_phase = -1;

  always @(negedge rst_n)
    stall_reported = 1'b0;

  always @(posedge hclk) begin
    if (stall_check && rst_n === 1'b0 && s_hreadyout === 1'b0) begin
      if (stall_cycles == 0)
        stall_phase = hclk_cycle - 1;
      stall_cycles++;
      if (!stall_reported && (stall_phase > core_reset_fall_hclk + RESET_REACH ? stall_cycles >= RESET_WRITE_LIMIT
                                                                            : hclk_cycle - core_reset_fall_hclk >= RESET_RELEASE_LIMIT)) begin
        fail($sformatf("hreadyout held low for %0d hclk cycles while rst_n is low, for a transfer issued %0d cycles after it fell, so the slave stalls the bus on the core reset",
                       stall_cycles, stall_phase - core_reset_fall_hclk));
        stall_reported = 1'b1;
      end
    end else begin
      stall_cycles = 0;
    end
  end

  // rst_n falls a drive delay after hclk edge fall_edge and rises a drive delay after a clk_core
  // edge, low_ns later
  task automatic pulse_core_reset(longint fall_edge, real low_ns);
    if (hclk_cycle > fall_edge)
      fail($sformatf("bench: rst_n due after hclk edge %0d, but edge %0d has passed", fall_edge, hclk_cycle));
    while (hclk_cycle < fall_edge)
      @(posedge hclk);
    #(hclk_drive);
    rst_n = 1'b0;
    core_reset_fall_hclk = hclk_cycle;
    #(low_ns);
    core_step();
    release_core_reset();
    core_reset_rise_hclk = hclk_cycle;
  endtask

  // A drive delay after an hclk edge, so that an aligned bus_run takes its first address phase at the
  // next edge, cycle 0 of the run
  task automatic aligned_start(output longint base);
    @(posedge hclk);
    #(hclk_drive);
    base = hclk_cycle + 1;
  endtask

  // CTRL reads of a run, with no COMMIT written after commit_edge. Once CTRL has read 0 it must stay
  // 0. The first read of 0 is kept.
  bit ctrl_zero_seen = 1'b0;
  bit ctrl_failed = 1'b0;
  longint ctrl_zero_phase = -1;

  function automatic void ctrl_start();
    ctrl_zero_seen = 1'b0;
    ctrl_failed = 1'b0;
    ctrl_zero_phase = -1;
  endfunction

  function automatic void ctrl_check(string what, longint fall_edge, longint commit_edge);
    for (int i = 0; i < bus_count && !ctrl_failed; i++) begin
      if (bus_ops[i].write || bus_ops[i].addr != ADDR_CTRL || bus_ops[i].phase_hclk <= commit_edge + 1)
        continue;
      if ($isunknown(bus_ops[i].rdata[0])) begin
        fail($sformatf("%s: CTRL read %b %0d hclk cycles after rst_n fell", what, bus_ops[i].rdata[0],
                       bus_ops[i].phase_hclk - fall_edge));
        ctrl_failed = 1'b1;
      end else if (bus_ops[i].rdata[0] === 1'b0) begin
        if (!ctrl_zero_seen)
          ctrl_zero_phase = bus_ops[i].phase_hclk;
        ctrl_zero_seen = 1'b1;
      end else if (ctrl_zero_seen) begin
        fail($sformatf("%s: CTRL read 1 again %0d hclk cycles after rst_n fell, with no COMMIT written since it read 0",
                       what, bus_ops[i].phase_hclk - fall_edge));
        ctrl_failed = 1'b1;
      end
    end
  endfunction

  task automatic ctrl_batch(string what, longint fall_edge, longint commit_edge);
    bus_clear();
    for (int i = 0; i < 16; i++)
      bus_add(1'b0, ADDR_CTRL, 0);
    bus_run(1'b0);
    ctrl_check(what, fall_edge, commit_edge);
  endtask

  // The fate of a commit against a core reset, told by CTRL alone, which is read while rst_n is low,
  // for AFTER_RISE_WATCH hclk cycles after it rises, and on until it reads 0. A commit that had
  // finished before the reset reached hclk reads 0 within seven cycles of the fall, and the core
  // drops it. Any other reads 1 until the core has taken it again after the reset. A first 0 more
  // than two cycles ahead of the shortest handshake seen without a reset is a commit dropped in
  // flight; the margin covers the drift of the clocks against each other.
  task automatic ctrl_outcome(string what, longint fall_edge, longint commit_edge, output bit retaken);
    longint rise;
    int after;
    retaken = 1'b0;
    while (rst_n !== 1'b1 && !ctrl_failed)
      ctrl_batch(what, fall_edge, commit_edge);
    rise = core_reset_rise_hclk;
    while (!ctrl_failed && hclk_cycle < rise + RETAKE_LIMIT && (!ctrl_zero_seen || hclk_cycle < rise + AFTER_RISE_WATCH))
      ctrl_batch(what, fall_edge, commit_edge);
    if (ctrl_failed)
      return;

    if (!ctrl_zero_seen) begin
      fail($sformatf("%s: CTRL still reads 1 %0d hclk cycles after rst_n rose, so the commit is never taken",
                     what, hclk_cycle - rise));
    end else if (ctrl_zero_phase - fall_edge <= RESET_RELEASE_LIMIT) begin
      if (ctrl_zero_phase - commit_edge < handshake_shortest - 2)
        fail($sformatf("%s: CTRL read 0 %0d hclk cycles after COMMIT, sooner than the %0d of a commit without a reset, so a commit in flight was dropped",
                       what, ctrl_zero_phase - commit_edge, handshake_shortest));
      if (ctrl_zero_phase - fall_edge > dropped_zero_worst)
        dropped_zero_worst = int'(ctrl_zero_phase - fall_edge);
    end else if (ctrl_zero_phase < rise) begin
      fail($sformatf("%s: CTRL read 0 %0d hclk cycles after rst_n fell, while it was still low, so a commit in flight or written in the reset was dropped",
                     what, ctrl_zero_phase - fall_edge));
    end else begin
      retaken = 1'b1;
      after = int'(ctrl_zero_phase - rise);
      if (retaken_zero_best < 0 || after < retaken_zero_best)
        retaken_zero_best = after;
      if (after > retaken_zero_worst)
        retaken_zero_worst = after;
    end
    if (verbose)
      note($sformatf("%s: CTRL first read 0 %0d hclk cycles after COMMIT, %0d after rst_n fell, %0d after it rose",
                     what, ctrl_zero_phase - commit_edge, ctrl_zero_phase - fall_edge, ctrl_zero_phase - rise));
  endtask

  // A QCFG write of a run against a core reset that fell after hclk edge fall_edge. One that was
  // waiting when rst_n fell, or was issued up to three hclk cycles later, completes within seven
  // cycles of the fall, and one issued later while rst_n is low within three cycles of its address
  // phase.
  function automatic void reset_write(int op, longint fall_edge, string what);
    longint phase = bus_ops[op].phase_hclk;
    longint done = bus_ops[op].done_hclk;
    bit risen = core_reset_rise_hclk > fall_edge;
    note_write(bus_ops[op].addr, bus_ops[op].data);
    if (done < 0) begin
      fail($sformatf("%s: the QCFG write never completed", what));
    end else if (done <= fall_edge) begin
      return;
    end else if (phase <= fall_edge + RESET_REACH) begin
      if (done - fall_edge > RESET_RELEASE_LIMIT)
        fail($sformatf("%s: the QCFG write issued %0d hclk cycles from the fall of rst_n completed %0d cycles after it, at most %0d allowed",
                       what, phase - fall_edge, done - fall_edge, RESET_RELEASE_LIMIT));
      if (done - fall_edge > waiting_write_worst)
        waiting_write_worst = int'(done - fall_edge);
    end else if (!risen || phase < core_reset_rise_hclk) begin
      if (done - phase > RESET_WRITE_LIMIT)
        fail($sformatf("%s: the QCFG write issued %0d hclk cycles into the core reset completed %0d cycles after its address phase, at most %0d allowed",
                       what, phase - fall_edge, done - phase, RESET_WRITE_LIMIT));
      if (done - phase > reset_write_worst)
        reset_write_worst = int'(done - phase);
    end
  endfunction

  // one superblock with pix_sof, whose record is held on offer until take_frame
  logic [127:0] frame_record = '0;

  task automatic offer_frame(int unsigned seed);
    int first = plan_size;
    int offered = offers;
    rec_mode = READY_NEVER;
    void'(add_superblock(seed, KIND_MIXED, 1'b1));
    start_plan(first, first + 1);
    wait_offers(offered + 1);
    frame_record = s_rec_data;
  endtask

  task automatic take_frame();
    rec_mode = READY_ALWAYS;
    drain();
  endtask

  function automatic logic [47:0] restart_deltas_of(reg_image_t image);
    config_t c = config_of(image);
    logic [47:0] d;
    for (int s = 0; s < 8; s++)
      d[6 * s +: 6] = 6'(clamp(signed6(c.dinit[s]), signed6(c.dmin[s]), signed6(c.dmax[s])));
    return d;
  endfunction

  // the record of the last frame against a configuration's base_q and restart deltas
  function automatic bit frame_ran_on(reg_image_t image);
    return frame_record[119:112] === image[0][7:0] && frame_record[111:64] === restart_deltas_of(image);
  endfunction

  function automatic void expect_frame_on(reg_image_t image, string configuration, string what);
    if (!frame_ran_on(image))
      fail($sformatf("%s: the frame ran on base_q %0d, deltas %012h, not on %s (base_q %0d, deltas %012h)",
                     what, frame_record[119:112], frame_record[111:64], configuration, image[0][7:0],
                     restart_deltas_of(image)));
  endfunction

  // The frame after a core reset, on the configuration that CTRL told: the registers of the COMMIT
  // if the commit was taken again, the reset configuration if it was dropped. A base_q written after
  // the COMMIT, with the commit's deltas, is named apart.
  task automatic outcome_frame(int unsigned seed, bit retaken, reg_image_t committed, string what);
    reg_image_t later = committed;
    later[0] = shadow[0];
    if (retaken)
      model.commit(config_of(committed));
    offer_frame(seed);
    if (later[0][7:0] !== committed[0][7:0] && frame_ran_on(later))
      fail($sformatf("%s: the frame after the core reset ran on base_q 0x%02h, written after COMMIT, with the deltas of that commit",
                     what, later[0][7:0]));
    else if (retaken)
      expect_frame_on(committed, "the registers of the COMMIT, as CTRL read 1 until the core took it after the reset", what);
    else
      expect_frame_on(reset_image(), "the reset configuration, as CTRL read 0 before the reset reached hclk", what);
    take_frame();
  endtask

  // From an aligned start, COMMIT in cycle 0 and a CTRL read in each cycle up to the last, with a QCFG
  // write in cycle write_at instead of a read when write_at > 0.
  function automatic void queue_commit_run(int last, int write_at, logic [31:0] qcfg);
    bus_add(1'b1, ADDR_CTRL, 32'h1);
    for (int c = 1; c <= last; c++)
      if (c == write_at)
        bus_add(1'b1, reg_address(0), qcfg);
      else
        bus_add(1'b0, ADDR_CTRL, 0);
  endfunction

  // The handshake without a reset, in hclk cycles from the COMMIT to the first CTRL read of 0. The
  // clocks drift against each other, so four commits are timed, and the longest is returned and the
  // shortest kept in handshake_shortest.
  task automatic measure_handshake(output int handshake);
    longint base;
    int cycles;
    handshake = -1;
    for (int n = 0; n < 4; n++) begin
      model.commit(config_of(shadow));
      bus_clear();
      queue_commit_run(30, 0, '0);
      aligned_start(base);
      bus_run(1'b1);
      cycles = -1;
      for (int i = 1; i < bus_count && cycles < 0; i++)
        if (bus_ops[i].rdata[0] === 1'b0)
          cycles = int'(bus_ops[i].phase_hclk - base);
      if (bus_ops[1].rdata[0] !== 1'b1 || cycles < 2) begin
        fail($sformatf("bench: a commit without a reset read CTRL %b in cycle 1 and 0 first in cycle %0d",
                       bus_ops[1].rdata[0], cycles));
        cycles = 12;
      end
      if (handshake_shortest < 0 || cycles < handshake_shortest)
        handshake_shortest = cycles;
      if (cycles > handshake)
        handshake = cycles;
      repeat (int'(bus_random() % 3)) @(posedge hclk);
    end
    note($sformatf("commit handshake: CTRL reads 1 from hclk cycle 1 and 0 from cycle %0d to %0d", handshake_shortest, handshake));
  endtask

  // Both outcomes over a sweep of the fall from cycle earliest to cycle latest of a commit
  function automatic void expect_both(string name, int dropped, int retaken, int earliest, int latest);
    note($sformatf("%s: %0d commits dropped and %0d taken again after the reset", name, dropped, retaken));
    if (retaken == 0)
      fail($sformatf("%s: no commit was taken again after the reset, though rst_n fell as early as hclk cycle %0d of its commit",
                     name, earliest));
    if (dropped == 0)
      fail($sformatf("%s: no commit was dropped, though rst_n fell as late as hclk cycle %0d of its commit, after CTRL read 0",
                     name, latest));
  endfunction

  // A core reset in every cycle of a commit and just after it. A commit that CTRL showed finished
  // before the reset is dropped, and one still in flight, or written in the reset, is taken once the
  // core runs, with the registers of its COMMIT. Configuration writes never wait for the core.
  task automatic run_commit_core_reset();
    reg_image_t image;
    reg_image_t committed;
    longint base;
    longint fall;
    string what;
    int handshake;
    int dropped;
    int taken;
    int commit_zero_worst = -1;
    bit retaken;

    bring_up();
    stall_check = 1'b1;
    rt_target = 32'd40000;
    rec_mode = READY_ALWAYS;
    image = bounded_spread(make_image(60, 3, 200, 300, 1, 1), -14, 4);
    program_image(image);
    measure_handshake(handshake);

    // A: rst_n falls in cycle d for 2.7 us, and QCFG is written 30 cycles into it
    dropped = 0;
    taken = 0;
    for (int d = 0; d <= handshake + 3; d++) begin
      what = $sformatf("case A, rst_n in cycle %0d", d);
      committed = shadow;
      bus_clear();
      queue_commit_run(d + 38, d + 30, 32'h0001_0010 + 32'(d));
      aligned_start(base);
      ctrl_start();
      fork
        pulse_core_reset(base + d, CORE_RESET_LONG_NS);
        begin
          bus_run(1'b1);
          fall = core_reset_fall_hclk;
          reset_write(d + 30, fall, what);
          ctrl_check(what, fall, base);
          ctrl_outcome(what, fall, base, retaken);
        end
      join
      if (retaken)
        taken++;
      else
        dropped++;
      outcome_frame(32'hC0C0_0000 + 32'(d), retaken, committed, what);
    end
    expect_both("case A", dropped, taken, 0, handshake + 3);
    commit("case A, commit after the resets");
    offer_frame(32'hC0C0_00F0);
    expect_frame_on(shadow, "the commit after the resets", "case A");
    take_frame();

    // C: a QCFG write waiting for the commit when rst_n falls for 250 ns
    for (int d = 1; d < handshake - 1; d++) begin
      what = $sformatf("case C, rst_n in cycle %0d", d);
      committed = shadow;
      bus_clear();
      queue_commit_run(handshake + 8, 1, 32'h0002_0030 + 32'(d));
      aligned_start(base);
      ctrl_start();
      fork
        pulse_core_reset(base + d, 250.0);
        begin
          bus_run(1'b1);
          fall = core_reset_fall_hclk;
          reset_write(1, fall, what);
          ctrl_check(what, fall, base);
          ctrl_outcome(what, fall, base, retaken);
        end
      join
      outcome_frame(32'hC0C1_0000 + 32'(d), retaken, committed, what);
    end

    // B: COMMIT and a QCFG write while rst_n is low; the commit is taken once the core runs
    what = "case B, COMMIT in the reset";
    committed = shadow;
    fork
      pulse_core_reset(hclk_cycle + 1, CORE_RESET_LONG_NS);
      begin
        repeat (20) @(posedge hclk);
        bus_clear();
        queue_commit_run(20, 1, 32'h0001_0020);
        aligned_start(base);
        ctrl_start();
        bus_run(1'b1);
        fall = core_reset_fall_hclk;
        reset_write(1, fall, what);
        ctrl_check(what, fall, base);
        ctrl_outcome(what, fall, base, retaken);
      end
    join
    outcome_frame(32'hC0C2_0000, 1'b1, committed, what);
    commit("case B, commit after the reset");
    offer_frame(32'hC0C2_0001);
    expect_frame_on(shadow, "the commit after the reset", "case B");
    take_frame();

    // D: rst_n low for three clk_core periods in cycle d of a commit, with a QCFG write waiting for it
    dropped = 0;
    taken = 0;
    for (int d = 0; d <= handshake + 1; d++) begin
      what = $sformatf("case D, short rst_n in cycle %0d", d);
      committed = shadow;
      bus_clear();
      queue_commit_run(handshake + 14, 1, 32'h0003_0050 + 32'(d));
      aligned_start(base);
      ctrl_start();
      fork
        pulse_core_reset(base + d, 3.0 * core_period);
        bus_run(1'b1);
      join
      fall = core_reset_fall_hclk;
      reset_write(1, fall, what);
      ctrl_check(what, fall, base);
      ctrl_outcome(what, fall, base, retaken);
      if (retaken)
        taken++;
      else
        dropped++;
      outcome_frame(32'hC0C3_0000 + 32'(d), retaken, committed, what);
    end
    expect_both("case D", dropped, taken, 0, handshake + 1);

    // E: COMMIT k hclk cycles after rst_n rises and QCFG in the next cycle. Every such commit is
    // taken, with the registers of its COMMIT.
    for (int k = 1; k <= 11; k++) begin
      pulse_core_reset(hclk_cycle + 1, 100.0);
      committed = shadow;
      bus_clear();
      queue_commit_run(handshake + 6, 1, 32'h0001_0060 + 32'(k));
      while (hclk_cycle < core_reset_rise_hclk + k - 1)
        @(posedge hclk);
      #(hclk_drive);
      base = hclk_cycle + 1;
      what = $sformatf("case E, COMMIT %0d hclk cycles after rst_n rose", base - core_reset_rise_hclk);
      ctrl_start();
      bus_run(1'b1);
      note_write(bus_ops[1].addr, bus_ops[1].data);
      ctrl_check(what, core_reset_fall_hclk, base);
      while (!ctrl_failed && !ctrl_zero_seen && hclk_cycle < base + RETAKE_LIMIT)
        ctrl_batch(what, core_reset_fall_hclk, base);
      if (!ctrl_failed && !ctrl_zero_seen)
        fail($sformatf("%s: CTRL still reads 1 %0d hclk cycles after COMMIT, so the commit is never taken",
                       what, hclk_cycle - base));
      else if (ctrl_zero_seen && ctrl_zero_phase - base < handshake_shortest - 2)
        fail($sformatf("%s: CTRL read 0 %0d hclk cycles after COMMIT, sooner than the %0d of a commit without a reset, so the commit was dropped",
                       what, ctrl_zero_phase - base, handshake_shortest));
      else if (ctrl_zero_seen && ctrl_zero_phase - base > commit_zero_worst)
        commit_zero_worst = int'(ctrl_zero_phase - base);
      model.commit(config_of(committed));
      offer_frame(32'hC0C4_0000 + 32'(k));
      if (committed[0][7:0] !== shadow[0][7:0] && frame_record[119:112] === shadow[0][7:0])
        fail($sformatf("%s: the frame ran on base_q 0x%02h, written after COMMIT", what, shadow[0][7:0]));
      else
        expect_frame_on(committed, "the registers of the COMMIT", what);
      take_frame();
    end

    note($sformatf("worst: a waiting write completed %0d hclk cycles after rst_n fell, a write issued in the reset %0d cycles after its address phase",
                   waiting_write_worst, reset_write_worst));
    note($sformatf("CTRL: a dropped commit first read 0 at most %0d hclk cycles after rst_n fell, a commit taken again %0d to %0d cycles after rst_n rose",
                   dropped_zero_worst, retaken_zero_best, retaken_zero_worst));
    note($sformatf("COMMIT 1 to 11 hclk cycles after rst_n rose: every one taken, CTRL read 0 at most %0d cycles after it",
                   commit_zero_worst));
    expect_registers("registers at the end");
  endtask

  // A commit that the core had not taken when the reset reached hclk must come back after it with the
  // registers of its COMMIT, and never with a QCFG written since. QCFG changes right after the
  // handshake would end, around the fall, and the next frame must run on the reset configuration or
  // on the commit whole, as CTRL told.
  task automatic run_commit_reset_retake();
    reg_image_t image;
    logic [31:0] changed;
    longint base;
    longint fall_edge;
    string what;
    int handshake;
    int fall;
    int dropped = 0;
    int taken = 0;
    int changed_in_reset = 0;
    longint write_done;
    int write_waits;
    bit retaken;

    bring_up();
    stall_check = 1'b1;
    rt_target = 32'd40000;
    rec_mode = READY_ALWAYS;
    image = bounded_spread(make_image(0, 2, 200, 300, 1, 1), 9, 3);
    changed = {image[0][31:8], 8'h81};
    program_image(image);
    measure_handshake(handshake);

    // the fall two cycles ahead of the write first, then the cycles around it
    for (int step = 0; step < 9; step++) begin
      fall = handshake - 2 + (step % 2 == 0 ? -step / 2 : (step + 1) / 2);
      what = $sformatf("rst_n in cycle %0d, QCFG written in cycle %0d", fall, handshake);
      bus_write(reg_address(0), image[0]);
      bus_clear();
      queue_commit_run(handshake + 4, handshake, changed);
      aligned_start(base);
      ctrl_start();
      fork
        pulse_core_reset(base + fall, 40 * 2.5);
        begin
          bus_run(1'b1);
          fall_edge = core_reset_fall_hclk;
          write_done = bus_ops[handshake].done_hclk;
          write_waits = bus_ops[handshake].waits;
          reset_write(handshake, fall_edge, what);
          ctrl_check(what, fall_edge, base);
          ctrl_outcome(what, fall_edge, base, retaken);
        end
      join
      if (retaken) begin
        taken++;
        if (write_done < ctrl_zero_phase)
          changed_in_reset++;
      end else begin
        dropped++;
      end
      if (verbose)
        note($sformatf("%s: QCFG write waited %0d hclk cycles", what, write_waits));
      outcome_frame(32'hE7A0_0000 + 32'(fall), retaken, image, what);
    end
    expect_both("the retake steps", dropped, taken, handshake - 6, handshake + 2);
    if (changed_in_reset == 0)
      fail("bench: no commit taken again after the reset had QCFG written before the core took it");
    note($sformatf("worst: a waiting write completed %0d hclk cycles after rst_n fell, a write issued in the reset %0d cycles after its address phase",
                   waiting_write_worst, reset_write_worst));
    expect_registers("registers at the end");
  endtask

  // hresetn alone across frame ends. It falls while a statistics set is on its way to hclk and stays
  // low past the next frame end. That set arrives once as sequence 1, the next frame's is lost, and
  // the set of the first frame to end after the release follows as sequence 2.
  localparam int STAT_LENGTHS[5] = '{2, 3, 4, 2, 3};
  localparam int STAT_LEADS[5] = '{2, 4, 6, 8, 9};

  logic [107:0] sets_seen [$];

  function automatic logic [107:0] set_key(logic [31:0] sb, logic [31:0] bits, logic [31:0] distortion,
                                           logic [31:0] activity);
    return {sb[11:0], bits, distortion, activity};
  endfunction

  function automatic logic [107:0] model_key(int index);
    statistics_t want = model.sent[index];
    return {12'(want.count), 32'(want.bits), 32'(want.distortion), 32'(want.activity)};
  endfunction

  function automatic string key_text(logic [107:0] key);
    return $sformatf("count %0d bits %0d distortion %0d activity %0d", key[107:96], key[95:64], key[63:32], key[31:0]);
  endfunction

  // STAT_SB alone, read back to back while hresetn is high, until its sequence number differs from
  // `from`; reads whose address phase comes after hclk edge last_edge do not count
  task automatic watch_sequence(logic [15:0] from, longint last_edge, output longint seen_hclk);
    seen_hclk = -1;
    while (hresetn === 1'b1 && seen_hclk < 0 && hclk_cycle < last_edge) begin
      bus_clear();
      for (int i = 0; i < 16; i++)
        bus_add(1'b0, ADDR_STAT_SB, 0);
      bus_run(1'b0);
      for (int i = 0; i < 16 && seen_hclk < 0; i++)
        if (bus_ops[i].phase_hclk <= last_edge && bus_ops[i].rdata[31:16] !== from)
          seen_hclk = bus_ops[i].phase_hclk;
    end
  endtask

  // STAT_SB and the three sums, read in groups back to back until a steady group shows a sequence
  // number other than `from`, or the cycle limit passes. A group is steady when the next group's
  // STAT_SB reads the same. seen_hclk is the first read of a new number. With log set, the new set is
  // checked against every earlier one and kept.
  task automatic next_set(logic [15:0] from, longint limit, bit log, output logic [15:0] number,
                          output logic [107:0] key, output longint seen_hclk);
    logic [31:0] sb;
    number = from;
    seen_hclk = -1;
    while (cycle < limit) begin
      bus_clear();
      for (int g = 0; g < 4; g++) begin
        bus_add(1'b0, ADDR_STAT_SB, 0);
        bus_add(1'b0, ADDR_STAT_BITS, 0);
        bus_add(1'b0, ADDR_STAT_DIST, 0);
        bus_add(1'b0, ADDR_STAT_ACT, 0);
      end
      bus_add(1'b0, ADDR_STAT_SB, 0);
      bus_run(1'b0);
      for (int g = 0; g < 4; g++) begin
        sb = bus_ops[4 * g].rdata;
        if (sb[31:16] === from)
          continue;
        if (seen_hclk < 0)
          seen_hclk = bus_ops[4 * g].phase_hclk;
        if (bus_ops[4 * g + 4].rdata !== sb)
          continue;
        number = sb[31:16];
        key = set_key(sb, bus_ops[4 * g + 1].rdata, bus_ops[4 * g + 2].rdata, bus_ops[4 * g + 3].rdata);
        if (!log)
          return;
        foreach (sets_seen[i])
          if (sets_seen[i] === key)
            fail($sformatf("STAT_SB sequence %0d repeats a set already shown, %s", number, key_text(key)));
        sets_seen.push_back(key);
        return;
      end
    end
  endtask

  task automatic run_stats_hreset_frame();
    reg_image_t image;
    logic [15:0] number;
    logic [107:0] key;
    longint seen;
    longint shown;
    longint fall;
    longint rise;
    longint limit;
    int arrival;
    int first;
    int sofs;
    int waiting;
    int lost;
    int after;
    int latency_worst = 0;
    string what;

    bring_up();
    image = bounded_spread(make_image(90, 2, 250, 400, 1, 1), -12, 5);
    program_image(image);
    commit("statistics, configuration in force");
    rt_target = 32'd41000;
    rec_mode = READY_ALWAYS;

    // two frames to time the crossing, then per fall frames of 1, 2 to 4 and 1 superblocks, and one
    // more whose start ends the last
    first = plan_size;
    void'(add_superblock(32'h57A7_0000, KIND_MIXED, 1'b1));
    void'(add_superblock(32'h57A7_0001, KIND_MIXED, 1'b1));
    void'(add_superblock(32'h57A7_0002, KIND_MIXED, 1'b0));
    for (int i = 0; i < 5; i++) begin
      void'(add_superblock(32'h57A7_1000 + 32'(16 * i), KIND_MIXED, 1'b1));
      for (int j = 0; j < STAT_LENGTHS[i]; j++)
        void'(add_superblock(32'h57A7_1001 + 32'(16 * i + j), KIND_MIXED, j == 0));
      void'(add_superblock(32'h57A7_100C + 32'(16 * i), KIND_MIXED, 1'b1));
    end
    void'(add_superblock(32'h57A7_2000, KIND_MIXED, 1'b1));
    start_plan(first, plan_size);

    // The set of the first frame, loaded on hclk a fixed time after the second pix_sof beat. A read
    // shows it from the edge after the load, and one in the cycle after hresetn falls reads 0, so a
    // set loaded on the edge just before the fall can never be read.
    sets_seen.delete();
    wait_beats(300);
    next_set(16'd0, cycle + 500, 1'b1, number, key, seen);
    if (number !== 16'd1 || key !== model_key(0))
      fail($sformatf("bench: first set as sequence %0d, %s", number, key_text(key)));
    watch_sequence(16'd1, hclk_cycle + 2 * INTERVAL_LIMIT, seen);
    arrival = int'(seen - sof_hclk) - 1;
    next_set(16'd1, cycle + 100, 1'b1, number, key, seen);
    if (number !== 16'd2 || key !== model_key(1) || sof_taken != 2)
      fail($sformatf("bench: second set as sequence %0d after %0d frame starts, %s", number, sof_taken, key_text(key)));
    note($sformatf("a set is loaded on hclk %0d hclk cycles after its pix_sof beat", arrival));
    if (arrival < STAT_LEADS[4] + 10)
      fail($sformatf("bench: %0d hclk cycles from pix_sof to the set leave no room for the leads", arrival));
    sofs = 2;

    for (int i = 0; i < 5; i++) begin
      what = $sformatf("hresetn %0d hclk cycles before the set of a frame of 1 arrives, low over a frame of %0d",
                       STAT_LEADS[i], STAT_LENGTHS[i]);

      // fall ahead of the set that the next frame start sends
      sofs++;
      while (sof_taken < sofs + 1)
        core_step();
      waiting = model.sent.size() - 1;
      fall = sof_hclk + arrival - STAT_LEADS[i];
      next_set(16'hFFFF, cycle + 100, 1'b0, number, key, seen);
      if (key !== model_key(waiting - 1))
        fail($sformatf("bench: %s: sequence %0d %s on the bus before the fall", what, number, key_text(key)));
      fork
        begin
          while (hclk_cycle < fall)
            @(posedge hclk);
          #(hclk_drive);
          hresetn = 1'b0;
        end
        watch_sequence(number, fall, seen);
      join
      if (seen >= 0)
        fail($sformatf("bench: %s: the set arrived %0d hclk cycles before hresetn fell", what, fall - seen));

      // low past the next frame start and a quarter of a superblock into the frame after it
      sofs++;
      while (sof_taken < sofs + 1)
        core_step();
      lost = model.sent.size() - 1;
      core_wait(INTERVAL_LIMIT / 4);
      @(posedge hclk);
      #(hclk_drive);
      hresetn = 1'b1;
      rise = hclk_cycle;
      shadow = reset_image();
      if (rise - fall < 2200 || rise - fall > 6700)
        fail($sformatf("bench: %s: hresetn low for %0d hclk cycles", what, rise - fall));

      // the waiting set as sequence 1, then nothing until the next frame ends
      next_set(16'd0, cycle + 100, 1'b1, number, key, seen);
      if (seen < 0 || seen - rise > 40) begin
        fail($sformatf("%s: no set arrived within 40 hclk cycles of hresetn rising", what));
      end else begin
        if (seen - rise > latency_worst)
          latency_worst = int'(seen - rise);
        if (key === model_key(lost))
          fail($sformatf("%s: sequence %0d carries the set of the frame that ended while hresetn was low, and the set that was crossing when it fell is lost",
                         what, number));
        else if (number !== 16'd1 || key !== model_key(waiting))
          fail($sformatf("%s: after hresetn sequence %0d %s, expected sequence 1 %s", what, number,
                         key_text(key), key_text(model_key(waiting))));
      end
      sofs++;
      limit = cycle + 2 * INTERVAL_LIMIT;
      fork
        begin
          while (sof_taken < sofs + 1 && cycle < limit)
            core_step();
          core_wait(400);
        end
        begin
          watch_sequence(number, hclk_cycle + INTERVAL_LIMIT, seen);
          next_set(number, limit, 1'b1, number, key, shown);
        end
      join
      after = model.sent.size() - 1;
      if (verbose)
        note($sformatf("%s: sequence %0d shown %0d hclk cycles after its pix_sof beat", what, number, seen - sof_hclk));
      if (seen < 0)
        fail($sformatf("%s: no set arrived after sequence 1", what));
      else if (seen - sof_hclk < arrival - 2 || sof_taken != sofs + 1)
        fail($sformatf("%s: sequence %0d %s arrived %0d hclk cycles after hresetn rose, before the next frame ended",
                       what, number, key_text(key), seen - rise));
      else if (number !== 16'd2 || key !== model_key(after))
        fail($sformatf("%s: the next set was sequence %0d %s, expected sequence 2 %s", what, number,
                       key_text(key), key_text(model_key(after))));
    end
    note($sformatf("the waiting set showed at most %0d hclk cycles after hresetn rose", latency_worst));
    drain();
  endtask

  // A read in the transfer right after a write returns what the write left in the word: the
  // written fields when it reads the same word, and the word's own value when it reads another.
  // Each configuration word takes all ones, all zeros and both alternating patterns this way, so
  // every field bit of the read path is seen at 1 and at 0 in the cycle of its write.
  task automatic run_read_after_write();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h0000_0000, 32'h5555_5555};
    logic [31:0] want;
    int next_slot;

    bring_up();
    for (int p = 0; p < 4; p++) begin
      // each word written and read in the next transfer
      bus_clear();
      for (int slot = 0; slot < 12; slot++) begin
        bus_add(1'b1, reg_address(slot), patterns[p]);
        bus_add(1'b0, reg_address(slot), 0);
      end
      bus_run(1'b0);
      for (int slot = 0; slot < 12; slot++) begin
        note_write(reg_address(slot), patterns[p]);
        want = patterns[p] & reg_mask(slot);
        if (bus_ops[2 * slot + 1].rdata !== want)
          fail($sformatf("register %03h read %08h right after a write of %08h, expected %08h",
                         reg_address(slot), bus_ops[2 * slot + 1].rdata, patterns[p], want));
        if (bus_ops[2 * slot].waits != 0 || bus_ops[2 * slot + 1].waits != 0)
          fail($sformatf("a transfer to %03h wait-stated with no commit in flight", reg_address(slot)));
      end

      // each word written with the inverse and the next word read in the next transfer
      bus_clear();
      for (int slot = 0; slot < 12; slot++) begin
        bus_add(1'b1, reg_address(slot), ~patterns[p]);
        bus_add(1'b0, reg_address((slot + 1) % 12), 0);
      end
      bus_run(1'b0);
      for (int slot = 0; slot < 12; slot++) begin
        note_write(reg_address(slot), ~patterns[p]);
        next_slot = (slot + 1) % 12;
        want = shadow[next_slot];
        if (bus_ops[2 * slot + 1].rdata !== want)
          fail($sformatf("register %03h read %08h right after a write of %08h to %03h, expected %08h",
                         reg_address(next_slot), bus_ops[2 * slot + 1].rdata, ~patterns[p], reg_address(slot), want));
      end
      expect_registers($sformatf("registers after the writes of pattern %08h and its inverse", patterns[p]));
    end
  endtask

  // run selection and watchdog

  longint watchdog_cycles = 100000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lead=%d", reset_lead));
    verbose = $test$plusargs("verbose");
    case (test_name)
      "short_reset": watchdog_cycles = 40000;
      "hreset": watchdog_cycles = 60000;
      "core_reset": watchdog_cycles = 70000;
      "bist_frame": watchdog_cycles = 60000;
      "second_commit": watchdog_cycles = 30000;
      "bist_stuck": watchdog_cycles = 40000;
      "commit_core_reset": watchdog_cycles = 600000;
      "commit_reset_retake": watchdog_cycles = 80000;
      "stats_hreset_frame": watchdog_cycles = 200000;
      "read_after_write": watchdog_cycles = 20000;
      default: watchdog_cycles = 1000;
    endcase
  end

  initial begin
    #10.0;
    forever begin
      @(posedge clk_core);
      if (cycle > watchdog_cycles || (cycle - last_progress > 25000 && !bist_window)) begin
        fail($sformatf("watchdog: %0d cycles run, %0d since the last beat, record or bus transfer",
                       cycle, cycle - last_progress));
        verdict();
      end
    end
  end

  function automatic void verdict();
    $display("run %s: %0d beats and %0d records taken in %0d cycles", test_name, beats_taken, records_taken, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endfunction

  initial begin
    case (test_name)
      "short_reset": run_short_reset();
      "hreset": run_hreset();
      "core_reset": run_core_reset();
      "bist_frame": run_bist_frame();
      "second_commit": run_second_commit();
      "bist_stuck": run_bist_stuck();
      "commit_core_reset": run_commit_core_reset();
      "commit_reset_retake": run_commit_reset_retake();
      "stats_hreset_frame": run_stats_hreset_frame();
      "read_after_write": run_read_after_write();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    verdict();
  end

endmodule

// Stuck-at-0 cell for gating_tb, bound into each SRAM model. The bank number is read from the
// instance path, which holds u_bank[N] in the RTL and in a flattened netlist alike.
module gating_stuck_cell (
  input logic clk
);

  int bank = -1;
  int row;
  int column;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_bank[")
        bank = path.getc(i + 7) - "0";
    row = 5 + 3 * bank;
    column = 7 + 15 * bank;
  end

  always @(negedge clk)
    if (bank >= 0 && gating_tb.stuck_bank == bank)
      fakeram_256x128.mem[row][column] = 1'b0;

endmodule
