`timescale 1ns / 1ps

module emi_port_link_tb;

  import emi_pkg::PORT_SCAN_CHAINS;
  import emi_reference_pkg::*;

  localparam int SURE = 0;
  localparam int MAYBE = 1;
  localparam int LOST = 2;

  // a descriptor sampled this long before a region or a link fall has surely reached the scoreboard
  localparam real LANDED_NS = 40.0;

  // a reset held this long ends with the teardown complete
  localparam real LONG_RESET_NS = 24.0;

  // clocks and resets

  real core_period = 1.0;
  real tm_period = 1.0526;
  real tm_start = 0.31;
  real core_nominal = 1.0;
  bit core_slow = 0;

  logic clk_core = 0;
  logic clk_tm = 0;
  logic rst_core_n = 0;
  logic rst_tm_n = 0;

  always #(core_period / 2) clk_core = ~clk_core;

  initial begin
    #0.001;
    #(tm_start);
    forever #(tm_period / 2) clk_tm = ~clk_tm;
  end

  // ports

  logic scan_en = 0;
  logic [PORT_SCAN_CHAINS-1:0] scan_in = '0;
  wire [PORT_SCAN_CHAINS-1:0] scan_out;
  logic tm_desc_valid = 0;
  logic [127:0] tm_desc_data = '0;
  wire tm_credit;
  wire tm_link_up;
  logic rin_valid = 0;
  logic [383:0] rin_data = '0;
  logic [6:0] rin_tag = '0;
  logic grant = 0;
  logic [31:0] tod = '0;
  wire rout_valid;
  wire [383:0] rout_data;
  wire [6:0] rout_tag;
  wire rout_miss;
  wire tel_valid;
  wire [9:0] tel_queue;
  wire [19:0] tel_occupancy;
  wire [19:0] tel_sojourn;
  wire tel_mark;
  logic csr_valid = 0;
  logic csr_write = 0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire [31:0] csr_rdata;
  wire csr_rvalid;

  emi_port dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tm_desc_valid (tm_desc_valid),
    .tm_desc_data  (tm_desc_data),
    .tm_credit     (tm_credit),
    .tm_link_up    (tm_link_up),
    .rin_valid     (rin_valid),
    .rin_data      (rin_data),
    .rin_tag       (rin_tag),
    .grant         (grant),
    .tod           (tod),
    .rout_valid    (rout_valid),
    .rout_data     (rout_data),
    .rout_tag      (rout_tag),
    .rout_miss     (rout_miss),
    .tel_valid     (tel_valid),
    .tel_queue     (tel_queue),
    .tel_occupancy (tel_occupancy),
    .tel_sojourn   (tel_sojourn),
    .tel_mark      (tel_mark),
    .csr_valid     (csr_valid),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .csr_rvalid    (csr_rvalid)
  );

  string test_name = "restart";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $error("too many errors");
      $finish;
    end
  endfunction

  // reset episodes, as the partition's reset ports see them

  realtime core_asserted_at = -1.0e9;
  realtime tm_asserted_at = -1.0e9;
  realtime episode_start = 0.0;
  realtime released_at = -1.0e9;
  bit release_pending = 0;
  bit release_long = 0;
  real longest_fall_edges = 0;
  real slowest_long_rise = 0;
  real slowest_short_rise = 0;
  int rises_after_release = 0;
  real rise_delay = -1.0;

  always @(negedge rst_core_n) begin
    core_asserted_at = $realtime;
    if (rst_tm_n)
      episode_start = $realtime;
    release_pending = 0;
  end

  always @(negedge rst_tm_n) begin
    tm_asserted_at = $realtime;
    if (rst_core_n)
      episode_start = $realtime;
    release_pending = 0;
  end

  always @(posedge rst_core_n or posedge rst_tm_n) begin
    if (rst_core_n && rst_tm_n) begin
      released_at = $realtime;
      release_long = $realtime - episode_start >= LONG_RESET_NS;
      release_pending = 1;
    end
  end

  // packets: a descriptor, then its region

  typedef struct {
    bit [6:0] tag;
    descriptor_t descriptor;
    bit [383:0] data;
    bit sent;
    realtime sent_at;
    int session;
    bit discarded;
    bit either;
    bit hit;
  } packet_t;

  packet_t packets[int];
  int serial_next = 1;
  int tm_queue[$];
  int parser_queue[$];

  longint tag_free[TAGS];
  bit tag_busy[TAGS];
  int tag_next = 0;

  function automatic int take_tag();
    for (int i = 0; i < TAGS; i++) begin
      int t;
      t = (tag_next + i) % TAGS;
      if (!tag_busy[t] && tag_free[t] <= cycle) begin
        tag_busy[t] = 1;
        tag_next = (t + 1) % TAGS;
        return t;
      end
    end
    return -1;
  endfunction

  // a tag is used again more than 64 cycles after its last read
  function automatic void release_tag(int t);
    tag_busy[t] = 0;
    tag_free[t] = cycle + 80;
  endfunction

  function automatic int new_packet(bit with_descriptor);
    packet_t item;
    int t;
    int serial;
    bit [31:0] enqueue_time;
    t = take_tag();
    if (t < 0)
      return -1;
    serial = serial_next++;
    enqueue_time = $urandom;
    item.tag = 7'(t);
    item.descriptor = make_descriptor(7'(t), 10'($urandom), 14'($urandom), enqueue_time,
                                      enqueue_time + $urandom_range(0, 32'h0018_0000), 20'(serial),
                                      4'($urandom_range(0, 14)), 9'($urandom));
    for (int i = 0; i < 12; i++)
      item.data[32*i +: 32] = $urandom;
    item.sent = 0;
    item.sent_at = 0.0;
    item.session = -1;
    item.discarded = !with_descriptor;
    item.either = 0;
    item.hit = 0;
    packets[serial] = item;
    if (with_descriptor)
      tm_queue.push_back(serial);
    parser_queue.push_back(serial);
    return serial;
  endfunction

  // traffic manager at the partition's pins

  int session = 0;
  bit link_sampled = 0;
  realtime session_rise[int];
  realtime session_fall[int];
  bit session_fall_tm[int];
  int credits_since_up = 0;
  int sent_since_up = 0;
  int edges_since_up = 0;
  int idle_edges = 0;
  int tm_held = 0;
  bit tm_eager = 1;
  bit tm_hold = 0;
  int tm_force = 0;
  int tm_serial = 0;
  bit tm_junk = 0;
  int tm_first_gap = -1;
  int tm_low_edges = 0;
  int tm_high_edges = 0;
  bit tm_reset_acted = 0;
  int core_fall_edges = -1;
  int dropped_expected = 0;
  int dropped_at_fall = 0;
  int discarded_total = 0;

  // what the partition samples at each clk_tm edge
  always @(posedge clk_tm) begin
    bit link;
    bit credit;
    link = tm_link_up;
    credit = tm_credit;

    if (!rst_tm_n) begin
      tm_low_edges++;
      tm_high_edges = 0;
    end else begin
      tm_high_edges++;
      tm_low_edges = 0;
    end
    if (tm_low_edges >= 3)
      tm_reset_acted = 1;

    // the reset synchronizer starts unknown at power-up and catches the reset only at its first edge
    if (!tm_reset_acted)
      link_sampled = 0;
    else begin
      if (tm_low_edges >= 2 && (link || credit))
        fail("tm_link_up or tm_credit high from the second clk_tm edge of a tm reset");

      // the link falls within four clk_tm edges of a core reset
      if (core_fall_edges >= 0) begin
        core_fall_edges++;
        if (!link) begin
          if (core_fall_edges - 1 > longest_fall_edges)
            longest_fall_edges = core_fall_edges - 1;
          core_fall_edges = -1;
        end else if (core_fall_edges > 4)
          fail($sformatf("tm_link_up still high %0d clk_tm edges after rst_core_n was asserted", core_fall_edges - 1));
      end

      if (link && !link_sampled) begin
        session++;
        session_rise[session] = $realtime - tm_period;
        credits_since_up = 0;
        sent_since_up = 0;
        edges_since_up = 0;
        idle_edges = 0;
        tm_held = 0;
        tm_first_gap = -1;
        if (release_pending) begin
          real delay;
          delay = ($realtime - tm_period - released_at) / tm_period;
          rise_delay = delay;
          release_pending = 0;
          rises_after_release++;
          if (release_long) begin
            if (delay > slowest_long_rise)
              slowest_long_rise = delay;
            if (delay > 8.0)
              fail($sformatf("tm_link_up rose %0.2f clk_tm cycles after a long reset was released, at most 8", delay));
          end else begin
            if (delay > slowest_short_rise)
              slowest_short_rise = delay;
            if (delay > 20.0)
              fail($sformatf("tm_link_up rose %0.2f clk_tm cycles after a short reset was released, at most 20", delay));
          end
        end
      end
      // rule TM2: what the traffic manager still holds at a fall is discarded, and those regions come without
      // descriptors
      if (!link && link_sampled) begin
        session_fall[session] = $realtime;
        session_fall_tm[session] = $realtime - tm_asserted_at < 8 * tm_period;
        while (tm_queue.size() > 0) begin
          packets[tm_queue[0]].discarded = 1;
          void'(tm_queue.pop_front());
          discarded_total++;
        end
      end

      if (link) begin
        edges_since_up++;
        if (credit) begin
          credits_since_up++;
          tm_held++;
        end else if (credits_since_up < 16)
          fail($sformatf("no credit at clk_tm edge %0d of the link, the first sixteen come on consecutive edges",
                         edges_since_up));
        if (tm_held > 16)
          fail($sformatf("%0d descriptor credits held, at most 16 may be outstanding", tm_held));
        if (credits_since_up > 16 + sent_since_up)
          fail($sformatf("%0d credits since tm_link_up rose for %0d descriptors, more than the free entries",
                         credits_since_up, sent_since_up));
      end

      // descriptor sampled at this edge
      if (tm_desc_valid) begin
        idle_edges = 0;
        if (link && !tm_junk) begin
          sent_since_up++;
          tm_held--;
          if (tm_first_gap < 0)
            tm_first_gap = edges_since_up;
          if (sent_since_up > credits_since_up)
            fail("the traffic manager model sent a descriptor without a credit");
          packets[tm_serial].sent = 1;
          packets[tm_serial].sent_at = $realtime;
          packets[tm_serial].session = session;
        end else if (!link && tm_high_edges >= 3) begin
          dropped_expected++;
          if (!tm_junk)
            dropped_at_fall++;
        end
        if (!link && !tm_junk)
          packets[tm_serial].discarded = 1;
      end else if (link) begin
        idle_edges++;
        if (idle_edges == 30 && tm_held != 16 && !core_slow)
          fail($sformatf("%0d credits held after 30 idle clk_tm cycles with the link up, 16 expected", tm_held));
      end
      if (!rst_tm_n)
        dropped_expected = 0;
      link_sampled = link;
    end
  end

  // The eager model answers within the cycle, so it can send at the first edge at which the partition samples
  // tm_link_up high, and never sends at a fall. The clocked model decides on the values sampled at the last edge,
  // so its last descriptor before a fall is sampled with the link low.
  always @(negedge clk_tm) begin
    bit link;
    int available;
    link = tm_eager ? tm_link_up : link_sampled;
    available = link_sampled ? credits_since_up - sent_since_up : 0;
    if (tm_eager && tm_link_up && tm_credit)
      available++;
    tm_junk = 0;
    tm_desc_valid = 0;
    if (tm_force > 0 && !tm_link_up && !link_sampled) begin
      tm_force--;
      tm_junk = 1;
      tm_desc_valid = 1;
      tm_desc_data = make_descriptor(7'($urandom), 10'h3FF, 14'h3FFF, 0, 0, 20'hFFFFF, 4'd0, 9'h1FF);
    end else if (link && !tm_hold && tm_queue.size() > 0 && available > 0) begin
      tm_serial = tm_queue.pop_front();
      tm_desc_data = packets[tm_serial].descriptor;
      tm_desc_valid = 1;
    end
  end

  // core reset seen by the link: count the clk_tm edges to the fall
  always @(negedge rst_core_n)
    if (tm_link_up && rst_tm_n)
      core_fall_edges = 0;

  // what a region must find: its own descriptor, or a miss when the descriptor cannot have survived
  function automatic int expectation(int serial);
    packet_t item;
    item = packets[serial];
    if (!item.sent)
      return LOST;
    if (core_asserted_at > session_rise[item.session])
      return LOST;
    if (item.either && session_fall.exists(item.session))
      return MAYBE;
    if (session_fall.exists(item.session)) begin
      if (!session_fall_tm[item.session])
        return LOST;
      if (session_fall[item.session] - item.sent_at < LANDED_NS)
        return MAYBE;
    end
    return SURE;
  endfunction

  // parser, grants and outputs on clk_core

  typedef struct {
    int serial;
    int outcome;
    bit hit;
  } region_t;

  region_t tel_due[longint];
  region_t rout_due[longint];
  bit grant_at[longint];
  int csr_due[longint];
  bit csr_ignored[int];
  bit [31:0] csr_value[int];
  bit csr_done[int];
  int csr_next = 1;

  int regions_read = 0;
  int regions_out = 0;
  int hits = 0;
  int misses = 0;
  int misses_since_reset = 0;
  int maybe_hits = 0;
  int ignored_regions = 0;
  int ignored_accesses = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_acted = 0;
  bit rin_in_reset = 0;
  bit parser_hold = 0;
  int rin_serial = 0;
  int csr_id = 0;

  function automatic bit region_ready(int serial);
    packet_t item;
    item = packets[serial];
    if (item.sent)
      return $realtime - item.sent_at >= LANDED_NS;
    return item.discarded;
  endfunction

  always @(posedge clk_core) begin
    bit accepted;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges >= 3)
      core_reset_acted = 1;
    // an input sampled at this edge is taken once the synchronizer has released the reset for two edges
    accepted = rst_core_n && core_high_edges >= 3;

    if (core_reset_acted) begin

      // outputs are zero while idle, and at their reset values from the second edge of a reset
      if (!rout_valid && (rout_data != 0 || rout_tag != 0 || rout_miss))
        fail("rout_data, rout_tag or rout_miss not zero while rout_valid is low");
      if (!tel_valid && (tel_queue != 0 || tel_occupancy != 0 || tel_sojourn != 0 || tel_mark))
        fail("tel_* not zero while tel_valid is low");
      if (!csr_rvalid && csr_rdata != 0)
        fail("csr_rdata not zero while csr_rvalid is low");
      if ((core_low_edges >= 2 || (rst_core_n && core_high_edges <= 3)) && (rout_valid || tel_valid || csr_rvalid))
        fail("rout_valid, tel_valid or csr_rvalid high while the partition is in a core reset");

      // telemetry three cycles after the tag is read
      if (tel_due.exists(cycle)) begin
        region_t region;
        packet_t item;
        region = tel_due[cycle];
        tel_due.delete(cycle);
        item = packets[region.serial];
        region.hit = tel_valid;
        packets[region.serial].hit = tel_valid;
        if (tel_valid) begin
          hits++;
          if (region.outcome == MAYBE)
            maybe_hits++;
          if (region.outcome == LOST)
            fail($sformatf("region on tag %0d hit, but its descriptor %s", item.tag,
                           item.sent ? "was lost to a core reset or a link restart" : "never entered the FIFO"));
          if (tel_queue != queue_of(item.descriptor) || tel_occupancy != occupancy_of(item.descriptor) ||
              tel_sojourn != saturate20(sojourn_of(item.descriptor)) || tel_mark)
            fail($sformatf("region on tag %0d: telemetry queue %0d occupancy %05h sojourn %05h mark %0d, its own descriptor has queue %0d occupancy %05h sojourn %05h",
                           item.tag, tel_queue, tel_occupancy, tel_sojourn, tel_mark, queue_of(item.descriptor),
                           occupancy_of(item.descriptor), saturate20(sojourn_of(item.descriptor))));
        end else begin
          misses++;
          misses_since_reset++;
          if (region.outcome == SURE)
            fail($sformatf("region on tag %0d missed, its descriptor was sampled %0.1f ns before it", item.tag,
                           $realtime - item.sent_at));
        end
        release_tag(item.tag);
        rout_due[cycle + 2] = region;
      end else if (tel_valid)
        fail("tel_valid high three cycles after no region");

      // regions out two cycles after their grant
      if (rout_due.exists(cycle)) begin
        region_t region;
        packet_t item;
        region = rout_due[cycle];
        rout_due.delete(cycle);
        item = packets[region.serial];
        regions_out++;
        if (!rout_valid)
          fail($sformatf("no region out two cycles after the grant for tag %0d", item.tag));
        else if (rout_tag != item.tag || rout_miss != !region.hit || rout_data != item.data)
          fail($sformatf("region out with tag %0d miss %0d, expected tag %0d miss %0d%s", rout_tag, rout_miss,
                         item.tag, !region.hit, rout_data != item.data ? " and its own containers" : ""));
      end else if (rout_valid)
        fail("rout_valid high with no region granted two cycles before");

      // register replies two cycles after the access
      if (csr_due.exists(cycle)) begin
        int id;
        id = csr_due[cycle];
        csr_due.delete(cycle);
        if (!csr_rvalid)
          fail("no csr_rvalid two cycles after csr_valid");
        csr_value[id] = csr_rdata;
        csr_done[id] = 1;
      end else if (csr_rvalid)
        fail("csr_rvalid high with no access two cycles before");

      // the first edge of a core reset loses everything in flight
      if (!rst_core_n && core_low_edges == 1) begin
        foreach (tel_due[k])
          release_tag(packets[tel_due[k].serial].tag);
        tel_due.delete();
        rout_due.delete();
        grant_at.delete();
        foreach (csr_due[k]) begin
          csr_ignored[csr_due[k]] = 1;
          csr_done[csr_due[k]] = 1;
        end
        csr_due.delete();
        misses_since_reset = 0;
      end

      // inputs sampled at this edge
      if (rin_valid) begin
        if (accepted) begin
          region_t region;
          region.serial = rin_serial;
          region.outcome = expectation(rin_serial);
          region.hit = 0;
          tel_due[cycle + 3] = region;
          grant_at[cycle + 2] = 1;
          regions_read++;
        end else begin
          ignored_regions++;
          release_tag(packets[rin_serial].tag);
        end
      end
      if (csr_valid) begin
        if (accepted)
          csr_due[cycle + 2] = csr_id;
        else begin
          csr_ignored[csr_id] = 1;
          csr_done[csr_id] = 1;
          ignored_accesses++;
        end
      end

      // drive the next cycle
      rin_valid <= 0;
      if (!parser_hold && parser_queue.size() > 0 && ((rst_core_n && core_high_edges >= 2) || rin_in_reset) && region_ready(parser_queue[0])) begin
        rin_serial = parser_queue.pop_front();
        rin_valid <= 1;
        rin_tag <= packets[rin_serial].tag;
        rin_data <= packets[rin_serial].data;
      end
      grant <= grant_at.exists(cycle);
      grant_at.delete(cycle);
    end
    tod <= 32'(cycle / 3);
  end

  // register access on the partition's bus, one at a time
  task automatic csr_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value,
                            output bit performed);
    int id;
    @(posedge clk_core);
    id = csr_next++;
    csr_done[id] = 0;
    csr_id = id;
    csr_valid <= 1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    @(posedge clk_core);
    csr_valid <= 0;
    while (!csr_done[id])
      @(posedge clk_core);
    performed = !csr_ignored.exists(id);
    value = performed ? csr_value[id] : 0;
    if (performed && write && value != 0)
      fail($sformatf("csr_rdata %08h on a write reply, zero expected", value));
  endtask

  task automatic csr_read(bit [7:0] address, output bit [31:0] value);
    bit performed;
    csr_access(0, address, 0, value, performed);
    if (!performed)
      fail($sformatf("read of %02h got no reply outside a reset", address));
  endtask

  task automatic csr_expect(bit [7:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    csr_read(address, value);
    if (value != expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // stimulus

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_link();
    int waited;
    int steady;
    waited = 0;
    steady = 0;
    while (steady < 40 && waited < 2000) begin
      @(posedge clk_tm);
      waited++;
      steady = (tm_link_up && rst_core_n && rst_tm_n) ? steady + 1 : 0;
    end
    if (steady < 40)
      fail("tm_link_up not steady within 2000 clk_tm cycles");
  endtask

  // the parser and the traffic manager have nothing left, and every region has left
  task automatic settle();
    int waited;
    waited = 0;
    while ((parser_queue.size() > 0 || tm_queue.size() > 0 || tel_due.size() > 0 || rout_due.size() > 0) &&
           waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("not settled: parser %0d, traffic manager %0d, in flight %0d", parser_queue.size(),
                     tm_queue.size(), tel_due.size() + rout_due.size()));
    wait_cycles(80);
  endtask

  task automatic traffic(int count, int spacing);
    while (count > 0) begin
      if (tm_queue.size() < 6 && new_packet(1) >= 0)
        count--;
      wait_cycles($urandom_range(1, spacing));
    end
  endtask

  // the counters as the partition must report them
  task automatic audit();
    bit [31:0] value;
    settle();
    csr_expect(8'h00, {31'd0, 1'b1}, "STATUS");
    csr_expect(8'h02, 32'(16'(dropped_expected)), "DESC_DROPPED");
    csr_expect(8'h03, 0, "LATE_DROPPED");
    csr_expect(8'h04, 32'(16'(misses_since_reset)), "MISSES");
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_tm_n = 0;
    repeat (26) @(posedge clk_tm);
    #(0.2);
    rst_tm_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    wait_link();
  endtask

  task automatic core_reset_for(real length);
    rst_core_n = 0;
    #(length);
    rst_core_n = 1;
  endtask

  // the shortest legal core reset, two clk_core edges
  task automatic short_core_reset();
    rst_core_n = 0;
    repeat (2) @(posedge clk_core);
    #(0.1);
    rst_core_n = 1;
  endtask

  // the link is down and the traffic manager has seen it
  task automatic wait_fall();
    while (tm_link_up || link_sampled)
      @(posedge clk_tm);
  endtask

  // Review finding R29: a short core reset taken while the read side waits in READY. Three descriptors wait for
  // the link after a first reset, so they are sent at its first edges, before the read side can leave READY. The
  // second reset lands there; none of them may reach their regions, which come after the link is back.
  task automatic restart_probes();
    tm_hold = 1;
    core_reset_for(3.0 + 0.37 * ($urandom % 3));
    wait_fall();
    for (int i = 0; i < 3; i++)
      void'(new_packet(1));
    tm_hold = 0;
  endtask

  task automatic test_restart();
    traffic(60, 3);
    settle();
    audit();

    // keyed to the rise of tm_link_up
    for (int step = 0; step < 16; step++) begin
      tm_eager = (step % 4) != 3;
      @(negedge clk_core);
      restart_probes();
      @(posedge tm_link_up);
      #(0.21 * step);
      short_core_reset();
      wait_link();
      traffic(8, 2);
      settle();
    end
    audit();

    // keyed to the release of the first reset, at each clk_core cycle of the restart
    for (int step = 0; step < 14; step++) begin
      tm_eager = (step % 2) == 0;
      @(negedge clk_core);
      tm_hold = 1;
      core_reset_for(3.0);
      fork
        begin
          wait_fall();
          for (int i = 0; i < 3; i++)
            void'(new_packet(1));
          tm_hold = 0;
        end
        begin
          repeat (2 + step) @(negedge clk_core);
          #(0.17 * (step % 5));
          short_core_reset();
        end
      join
      wait_link();
      traffic(8, 2);
      settle();
    end
    audit();
  endtask

  // regions offered in every cycle of a core reset and an access every few cycles, up to the release and beyond;
  // only those sampled after the synchronizer has released the reset are taken
  task automatic accesses_across_release(real length);
    bit [31:0] value;
    bit performed;
    bit [31:0] last;
    int taken;
    last = 32'hFFFF_FFFF;
    taken = 0;
    @(negedge clk_core);
    rst_core_n = 0;
    wait_cycles(2);
    rin_in_reset = 1;
    fork
      begin
        #(length);
        @(negedge clk_core);
        rst_core_n = 1;
      end
      while (!rst_core_n || core_high_edges < 6) begin
        if (parser_queue.size() < 2)
          void'(new_packet(0));
        @(posedge clk_core);
      end
      for (int i = 0; taken < 2; i++) begin
        csr_access(1, 8'h1F, 32'h5A00_0000 + i, value, performed);
        if (performed) begin
          last = 32'h5A00_0000 + i;
          taken++;
        end
        if (i % 2 == 1)
          @(posedge clk_core);
      end
    join
    rin_in_reset = 0;
    csr_expect(8'h1F, last, "SOJOURN_THRESHOLD[15]");
    csr_write_value(8'h1F, 32'hFFFF_FFFF);
  endtask

  task automatic csr_write_value(bit [7:0] address, bit [31:0] data);
    bit [31:0] value;
    bit performed;
    csr_access(1, address, data, value, performed);
    if (!performed)
      fail($sformatf("write of %02h got no reply outside a reset", address));
  endtask

  task automatic tm_reset_for(real length);
    rst_tm_n = 0;
    #(length);
    rst_tm_n = 1;
  endtask

  // Sixteen live entries as a reset begins. At the nominal clocks the read side keeps up with the writes, so clk_core
  // runs at 40 ns while the FIFO fills. A write pointer takes two clk_core edges through its synchronizer before an
  // entry can be read, so the FIFO is still full after up to two of them.
  task automatic full_fifo_reset(bit core, bit eager, int edges);
    int serials[$];
    int sent_before;
    longint cycle_before;
    int written;
    int landed;
    bit in_order;
    string pin;
    pin = core ? "rst_core_n" : "rst_tm_n";
    tm_eager = eager;
    settle();
    if (tm_held != 16)
      fail($sformatf("%0d credits held before the FIFO is filled, 16 expected", tm_held));
    parser_hold = 1;
    tm_hold = 1;
    for (int i = 0; i < 16; i++) begin
      int serial;
      serial = new_packet(1);
      if (serial < 0)
        fail("no free tag for the full FIFO");
      else begin
        packets[serial].either = !core;
        serials.push_back(serial);
      end
    end

    // slow clk_core from its next edge
    @(negedge clk_core);
    #(0.1);
    core_slow = 1;
    core_period = 40.0;
    @(posedge clk_core);
    #(0.1);
    cycle_before = cycle;
    sent_before = sent_since_up;
    tm_hold = 0;

    // sixteen writes, then the reset
    while (sent_since_up - sent_before < 16 && cycle == cycle_before)
      @(posedge clk_tm);
    repeat (2) @(posedge clk_tm);
    repeat (edges) @(posedge clk_core);
    @(negedge clk_tm);
    written = sent_since_up - sent_before;
    if (core)
      rst_core_n = 0;
    else
      rst_tm_n = 0;
    if (written == 16 && cycle - cycle_before == edges)
      $display("FIFO holds 16 of 16 entries as %s is asserted, %0d clk_core edges after the last write", pin, edges);
    else
      fail($sformatf("FIFO not known to be full as %s is asserted: %0d written, %0d clk_core edges since the first",
                     pin, written, cycle - cycle_before));
    core_period = core_nominal;
    #(50.0);
    rst_core_n = 1;
    rst_tm_n = 1;
    wait_link();
    core_slow = 0;
    parser_hold = 0;
    settle();

    // outcome of the sixteen, oldest first
    landed = 0;
    in_order = 1;
    foreach (serials[i])
      if (packets[serials[i]].hit) begin
        landed++;
        if (landed != i + 1)
          in_order = 0;
      end
    $display("%0d of the 16 reached the scoreboard", landed);
    if (!in_order)
      fail("entries of the full FIFO reached the scoreboard out of order");
    if (landed > (core ? 0 : 3))
      fail($sformatf("%0d entries of the full FIFO reached the scoreboard after %s was asserted, at most %0d", landed,
                     pin, core ? 0 : 3));
  endtask

  // STATUS bit 0 after the edge at which each read is sampled, or -1 for a read in a core reset. A read every third
  // cycle is the fastest that keeps the accesses apart.
  realtime status_at[$];
  int status_up[$];

  task automatic watch_status(int reads);
    int ids[$];
    status_at.delete();
    status_up.delete();
    for (int i = 0; i < reads; i++) begin
      int id;
      @(posedge clk_core);
      id = csr_next++;
      csr_done[id] = 0;
      csr_id = id;
      csr_valid <= 1;
      csr_write <= 0;
      csr_addr <= 8'h00;
      ids.push_back(id);
      @(posedge clk_core);
      status_at.push_back($realtime);
      csr_valid <= 0;
      @(posedge clk_core);
    end
    wait_cycles(3);
    foreach (ids[i])
      if (!csr_done[ids[i]] || csr_ignored.exists(ids[i]))
        status_up.push_back(-1);
      else
        status_up.push_back(int'(csr_value[ids[i]][0]));
  endtask

  // link up after short resets from a steady link
  int short_resets = 0;
  real short_tm_most = 0;
  real short_core_least = 0;
  real short_core_most = 0;

  // Resets from the shortest legal one to the end of the teardown. STATUS brackets the clk_core figure within two
  // cycles, and the upper end is held to the bound.
  task automatic short_reset_sweep(bit core);
    for (int step = 0; step < 32; step++) begin
      real length;
      int first_up;
      real least;
      real most;
      length = 2.2 + 0.67 * step;
      wait_link();
      @(negedge clk_core);
      #(0.113 * (step % 9));
      rise_delay = -1.0;
      fork
        if (core)
          core_reset_for(length);
        else
          tm_reset_for(length);
        watch_status(int'(length / 3.0) + 14);
      join
      wait_link();

      // the last run of replies showing the link up
      first_up = -1;
      for (int i = status_up.size() - 1; i >= 0 && status_up[i] == 1; i--)
        first_up = i;
      if (rise_delay < 0)
        fail($sformatf("no rise of tm_link_up measured after a %0.2f ns reset", length));
      else if (first_up < 0 || status_at[first_up] < released_at)
        fail($sformatf("STATUS did not show the link down and up again after a %0.2f ns reset", length));
      else begin
        most = (status_at[first_up] - released_at) / core_nominal;
        least = 0;
        if (first_up > 0 && status_up[first_up - 1] == 0)
          least = (status_at[first_up - 1] + core_nominal - released_at) / core_nominal;
        if (rise_delay > 18.0)
          fail($sformatf("tm_link_up rose %0.2f clk_tm cycles after a %0.2f ns reset was released, at most 18",
                         rise_delay, length));
        if (most > 19.0)
          fail($sformatf("STATUS showed the link up %0.2f clk_core cycles after a %0.2f ns reset was released, at most 19",
                         most, length));
        short_tm_most = rise_delay > short_tm_most ? rise_delay : short_tm_most;
        short_core_least = least > short_core_least ? least : short_core_least;
        short_core_most = most > short_core_most ? most : short_core_most;
        short_resets++;
      end
    end
  endtask

  // a traffic manager that keeps sending through a core reset until it sees tm_link_up fall
  task automatic fall_in_traffic(bit eager, real length);
    int fall_count;
    tm_eager = eager;
    fork
      traffic(40, 1);
    join
    while (tm_queue.size() < 6)
      void'(new_packet(1));
    fall_count = dropped_at_fall;
    @(negedge clk_core);
    rst_core_n = 0;
    wait_fall();
    if (dropped_at_fall - fall_count != (eager ? 0 : 1))
      fail($sformatf("%0d descriptors sampled with the link low at the fall, %0d expected from a %s traffic manager",
                     dropped_at_fall - fall_count, eager ? 0 : 1, eager ? "eager" : "clocked"));
    for (int i = 0; i < 3; i++)
      void'(new_packet(1));
    #(length);
    rst_core_n = 1;
    wait_link();
    if (eager && tm_first_gap != 1)
      fail($sformatf("first descriptor sampled at clk_tm edge %0d of the link, the first was free", tm_first_gap));
  endtask

  task automatic test_core_reset();
    traffic(80, 2);
    settle();
    audit();

    // in mid-traffic, long enough to finish the teardown, with both traffic managers and several lengths
    for (int step = 0; step < 8; step++) begin
      fall_in_traffic(step % 2 == 0, 30.0 + 7.3 * step);
      traffic(20, 2);
      settle();
    end
    audit();

    // descriptors offered while the link is down are counted
    for (int step = 0; step < 4; step++) begin
      @(negedge clk_core);
      rst_core_n = 0;
      wait_fall();
      tm_force = 5 + step;
      wait_cycles(25);
      rst_core_n = 1;
      wait_link();
      traffic(10, 2);
      settle();
    end
    audit();

    // regions and register accesses on both sides of the release
    for (int step = 0; step < 6; step++) begin
      accesses_across_release(20.0 + 0.3 * step);
      wait_link();
      traffic(10, 2);
      settle();
    end
    audit();

    // full FIFO at the reset
    full_fifo_reset(1, 1, 0);
    full_fifo_reset(1, 0, 2);
    audit();

    short_reset_sweep(1);
    audit();
  endtask

  // The drop count restarts at zero, and descriptors offered in the reset are not counted. Those still in the FIFO
  // may reach their regions or not, but never another region.
  task automatic test_tm_reset();
    traffic(80, 2);
    settle();
    audit();
    for (int step = 0; step < 12; step++) begin
      tm_eager = step % 3 != 2;
      fork
        traffic(30, 1);
        begin
          wait_cycles(12 + step);
          #(0.19 * step);
          if (step % 4 == 0)
            tm_force = 20;
          tm_reset_for(step % 2 == 0 ? 2.3 + 0.2 * step : 12.0 + 3.1 * step);
        end
      join
      wait_link();
      tm_force = 0;
      if (tm_eager && tm_first_gap != 1)
        fail($sformatf("first descriptor sampled at clk_tm edge %0d of the link, the first was free", tm_first_gap));
      traffic(10, 2);
      settle();
      audit();
    end

    // full FIFO at the reset
    full_fifo_reset(0, 1, 0);
    full_fifo_reset(0, 0, 1);
    full_fifo_reset(0, 1, 2);
    audit();

    short_reset_sweep(0);
    audit();
  endtask

  // both resets overlapping, in both orders and at several distances
  task automatic test_both_resets();
    traffic(60, 2);
    settle();
    for (int step = 0; step < 12; step++) begin
      real gap;
      tm_eager = step % 2 == 0;
      gap = 0.7 * step;
      fork
        traffic(20, 1);
        begin
          wait_cycles(10);
          if (step % 3 == 0)
            tm_force = 12;
          fork
            begin
              #(step % 2 == 0 ? 0.0 : gap);
              core_reset_for(step < 6 ? 3.0 : 30.0);
            end
            begin
              #(step % 2 == 0 ? gap : 0.0);
              tm_reset_for(step < 6 ? 3.0 : 30.0);
            end
          join
        end
      join
      wait_link();
      tm_force = 0;
      traffic(10, 2);
      settle();
      audit();
    end
  endtask

  initial begin
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_nominal = core_period;
    void'($urandom(seed));
    tm_start = 0.05 + $urandom_range(0, 999) / 1000.0;
    for (int t = 0; t < TAGS; t++) begin
      tag_free[t] = 0;
      tag_busy[t] = 0;
    end

    power_up();
    case (test_name)
      "restart": test_restart();
      "core_reset": test_core_reset();
      "tm_reset": test_tm_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    audit();

    $display("regions read %0d out %0d (hit %0d, of them %0d either way, missed %0d), %0d regions and %0d accesses ignored in reset",
             regions_read, regions_out, hits, maybe_hits, misses, ignored_regions, ignored_accesses);
    $display("descriptors dropped and counted %0d since the last tm reset, %0d at falls; %0d discarded by the traffic manager",
             dropped_expected, dropped_at_fall, discarded_total);
    $display("link down %0.0f clk_tm edges after a core reset at most; up %0.2f cycles after a long reset, %0.2f after a short one (%0d rises)",
             longest_fall_edges, slowest_long_rise, slowest_short_rise, rises_after_release);
    if (short_resets > 0) begin
      $display("%0d short resets from a steady link: tm_link_up up within %0.2f clk_tm cycles, STATUS within %0.2f to %0.2f clk_core cycles",
               short_resets, short_tm_most, short_core_least, short_core_most);
      $display("FIGURE link_up_short_tm_cycles %0.2f", short_tm_most);
      $display("FIGURE link_up_short_core_cycles %0.2f", short_core_most);
    end
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else
      $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    longint limit;
    limit = 200000;
    void'($value$plusargs("watchdog_ns=%d", limit));
    #(limit * 1.0);
    $display("ERROR watchdog: test %s still running at %0d ns", test_name, limit);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
