`timescale 1ns / 1ps

module emi_tb;

  import emi_pkg::STAGE_DEPTH;
  import emi_pkg::TOP_SCAN_CHAINS;
  import emi_reference_pkg::*;

  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS;
  localparam int DEPTH = STAGE_DEPTH;
  localparam int DESC_FIRST = 0;
  localparam int REGION_FIRST = 1;
  localparam int REGION_ONLY = 2;
  localparam int DESC_ONLY = 3;
  localparam int SENT_LIVE = 1;
  localparam int SENT_VOID = 2;

  // clocks and resets

  real core_period = 1.0;
  real tm_period = 1.0526;
  real cfg_period = 10.0;
  real ptp_period = 3.2;

  logic clk_core = 0;
  logic clk_tm = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_tm_n = 0;
  logic rst_cfg_n = 0;

  always #(core_period / 2) clk_core = ~clk_core;

  initial begin
    #0.31;
    forever #(tm_period / 2) clk_tm = ~clk_tm;
  end

  initial begin
    #2.7;
    forever #(cfg_period / 2) clk_cfg = ~clk_cfg;
  end

  // ports

  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic [7:0] tm_desc_valid = '0;
  logic [1023:0] tm_desc_data = '0;
  wire [7:0] tm_credit;
  wire [7:0] tm_link_up;
  logic prs_valid = 0;
  wire prs_ready;
  logic [383:0] prs_data = '0;
  logic [6:0] prs_tag = '0;
  logic [2:0] prs_port = '0;
  wire dps_valid;
  wire [383:0] dps_data;
  wire [2:0] dps_port;
  wire [6:0] dps_tag;
  wire dps_miss;
  logic [7:0] mac_credit = '0;
  wire mac_link_up;
  logic [31:0] tod_gray = '0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  sausalito_emi dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tm_desc_valid (tm_desc_valid),
    .tm_desc_data  (tm_desc_data),
    .tm_credit     (tm_credit),
    .tm_link_up    (tm_link_up),
    .prs_valid     (prs_valid),
    .prs_ready     (prs_ready),
    .prs_data      (prs_data),
    .prs_tag       (prs_tag),
    .prs_port      (prs_port),
    .dps_valid     (dps_valid),
    .dps_data      (dps_data),
    .dps_port      (dps_port),
    .dps_tag       (dps_tag),
    .dps_miss      (dps_miss),
    .mac_credit    (mac_credit),
    .mac_link_up   (mac_link_up),
    .tod_gray      (tod_gray),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  emi_reference model;
  string test_name = "workload";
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

  function automatic void check(string text);
    if (text != "")
      fail(text);
  endfunction

  // time of day, a Gray count on its own clock

  bit [31:0] ptp_start;
  real ptp_first;
  bit [31:0] ptp_count;

  function automatic bit [31:0] ptp_at(real at);
    if (at < ptp_first)
      return ptp_start;
    return ptp_start + 32'(longint'($floor((at - ptp_first) / ptp_period))) + 1;
  endfunction

  initial begin
    #0.001;
    ptp_count = ptp_start;
    tod_gray = ptp_count ^ (ptp_count >> 1);
    #(ptp_first - $realtime);
    forever begin
      ptp_count = ptp_count + 1;
      tod_gray = ptp_count ^ (ptp_count >> 1);
      #(ptp_period);
    end
  end

  // tags, kept apart by the interface's reuse rule

  longint tag_free[PORTS][TAGS];
  bit tag_taken[PORTS][TAGS];
  int tag_next[PORTS];
  bit late_pending[int];

  // a tag is reused only with its new descriptor landing more than 64 cycles after the old region's read
  function automatic void release_tag(int p, int t, longint from);
    tag_taken[p][t] = 0;
    hold_tag(p, t, from + 64);
  endfunction

  function automatic void hold_tag(int p, int t, longint from_cycle);
    if (tag_free[p][t] < from_cycle)
      tag_free[p][t] = from_cycle;
  endfunction

  function automatic int take_tag(int p);
    for (int i = 0; i < TAGS; i++) begin
      int t;
      t = (tag_next[p] + i) % TAGS;
      if (!tag_taken[p][t] && tag_free[p][t] <= cycle) begin
        tag_taken[p][t] = 1;
        tag_next[p] = (t + 1) % TAGS;
        return t;
      end
    end
    return -1;
  endfunction

  // traffic manager agents

  typedef struct {
    descriptor_t descriptor;
    int serial;
    int after_region;
    longint delay;
  } tm_item_t;

  tm_item_t tm_queue[PORTS][$];
  int tm_credits[PORTS];
  bit tm_link[PORTS];
  int tm_credits_since_up[PORTS];
  int tm_sent_since_up[PORTS];
  int tm_sent_total[PORTS];
  int tm_edges_since_up[PORTS];
  int tm_first_gap[PORTS];
  bit tm_force[PORTS];
  bit tm_hold[PORTS];
  bit tm_saw_down[PORTS];
  bit tm_void[PORTS];
  bit tm_keep_late[PORTS];
  int tm_launched[PORTS][2];
  descriptor_t tm_launched_descriptor[PORTS][2];
  int tm_launched_after_reset[PORTS];
  int tm_counted_at_fall[PORTS];
  int tm_down_edges[PORTS];
  longint tm_only_at[PORTS];
  longint tm_last_launch[PORTS];
  longint tm_fall_edge[PORTS];
  longint tm_edge;
  int tm_released_edges;
  int tm_shortest_down;
  int tm_discarded;
  int tm_reset_edges;
  bit tm_reset_acted;
  longint sent_at[int];
  longint accepted_at[int];
  longint delivered_at[int];
  longint flushed_at[int];
  int serial_next = 1;

  // descriptors of regions already read are lost while the link is down, and the traffic manager drops them,
  // because a core reset in that time clears the missed state that would have caught them
  function automatic void discard_late(int p);
    if (tm_keep_late[p])
      return;
    for (int i = tm_queue[p].size() - 1; i >= 0; i--)
      if (tm_queue[p][i].after_region >= 0 && accepted_at.exists(tm_queue[p][i].after_region)) begin
        late_pending.delete(tm_queue[p][i].after_region);
        if (delivered_at.exists(tm_queue[p][i].after_region) || flushed_at.exists(tm_queue[p][i].after_region))
          tag_taken[p][tag_of(tm_queue[p][i].descriptor)] = 0;
        tm_queue[p].delete(i);
        tm_discarded++;
      end
  endfunction

  always @(posedge clk_tm) begin
    tm_edge++;
    if (!rst_tm_n)
      tm_reset_edges <= tm_reset_edges + 1;
    else
      tm_reset_edges <= 0;
    if (!rst_tm_n || !rst_core_n)
      tm_released_edges = 0;
    else
      tm_released_edges++;
    // The partition drops both outputs at the first edge of a tm reset and the top's output registers follow at the
    // second. At power-up the reset synchronizer catches the reset only at the first edge, one edge later still.
    if (!rst_tm_n && tm_reset_edges >= 3)
      tm_reset_acted = 1;
    for (int p = 0; p < PORTS; p++) begin
      bit link_now;
      bit send;
      link_now = tm_link_up[p];
      send = 0;
      if (!rst_tm_n) begin
        if (tm_reset_edges >= (tm_reset_acted ? 2 : 3) && (link_now || tm_credit[p]))
          fail($sformatf("port %0d: tm_link_up or tm_credit high while rst_tm_n is low", p));
        discard_late(p);
        tm_down_edges[p]++;
        tm_link[p] = 0;
        tm_credits[p] = 0;
        tm_saw_down[p] = 1;
        tm_launched[p][0] = 0;
        tm_launched[p][1] = 0;
        if (tm_force[p] && tm_queue[p].size() > 0) begin
          sent_at[tm_queue[p][0].serial] = cycle;
          tm_desc_data[128*p +: 128] <= tm_queue[p][0].descriptor;
          void'(tm_queue[p].pop_front());
          tm_desc_valid[p] <= 1;
        end else
          tm_desc_valid[p] <= 0;
        continue;
      end
      if (!link_now) begin
        tm_saw_down[p] = 1;
        tm_void[p] = 0;
        tm_down_edges[p]++;
        if (tm_released_edges == 22)
          fail($sformatf("port %0d: tm_link_up still low 21 clk_tm cycles after both resets were released", p));
      end else begin
        if (!tm_link[p] && tm_down_edges[p] > 0 && tm_down_edges[p] < tm_shortest_down)
          tm_shortest_down = tm_down_edges[p];
        tm_down_edges[p] = 0;
      end

      if (!link_now)
        discard_late(p);

      // The pin shows the partition's link one clk_tm cycle late, so the descriptors launched at the last two edges
      // that saw it high were sampled with the partition's link low, and both are dropped and counted. Those
      // launched earlier in a core reset are lost without a count, and the session's other descriptors not yet in
      // the scoreboard may miss.
      if (!link_now && tm_link[p]) begin
        for (int k = 0; k < 2; k++)
          if (tm_launched[p][k] == SENT_LIVE)
            model.descriptor_refused(p, tm_launched_descriptor[p][k]);
          else if (tm_launched[p][k] == SENT_VOID)
            model.descriptor_dropped(p, 1, 0);
        tm_counted_at_fall[p] = (tm_launched[p][0] != 0) + (tm_launched[p][1] != 0);
        tm_fall_edge[p] = tm_edge;
        model.link_lost(p, cycle);
      end
      tm_launched[p][1] = tm_launched[p][0];
      tm_launched_descriptor[p][1] = tm_launched_descriptor[p][0];
      tm_launched[p][0] = 0;

      if (link_now && !tm_link[p]) begin
        tm_credits_since_up[p] = 0;
        tm_sent_since_up[p] = 0;
        tm_edges_since_up[p] = 0;
        tm_first_gap[p] = -1;
      end
      if (!link_now)
        tm_credits[p] = 0;
      if (link_now && tm_credit[p]) begin
        tm_credits[p]++;
        tm_credits_since_up[p]++;
        if (tm_credits[p] > 16)
          fail($sformatf("port %0d: %0d descriptor credits held, at most 16 may be outstanding", p, tm_credits[p]));
        // a credit beyond the first sixteen answers a read, and only a descriptor sent since the rise is read
        if (tm_credits_since_up[p] > 16 + tm_sent_since_up[p])
          fail($sformatf("port %0d: %0d credits since tm_link_up rose for %0d descriptors sent, more than the free entries",
                         p, tm_credits_since_up[p], tm_sent_since_up[p]));
      end
      if (link_now) begin
        tm_edges_since_up[p]++;
        if (tm_edges_since_up[p] == 64 && tm_credits_since_up[p] < 16)
          fail($sformatf("port %0d: %0d credits in the 64 clk_tm cycles after tm_link_up rose", p,
                         tm_credits_since_up[p]));
      end
      tm_link[p] = link_now;

      if (tm_queue[p].size() > 0 && !tm_hold[p] && (tm_only_at[p] < 0 || tm_only_at[p] == tm_edge)) begin
        tm_item_t item;
        item = tm_queue[p][0];
        // a descriptor that follows its region waits until the region has left, so that the region's own
        // scoreboard read, which a full skid can put off, has surely passed; the delay counts from acceptance
        if (item.after_region < 0 ||
            ((delivered_at.exists(item.after_region) || flushed_at.exists(item.after_region)) &&
             cycle >= accepted_at[item.after_region] + item.delay)) begin
          if (tm_force[p] && !link_now) begin
            send = 1;
            model.descriptor_dropped(p, 0, 1);
          end else if (link_now && tm_credits[p] > 0) begin
            send = 1;
            tm_credits[p]--;
            tm_sent_since_up[p]++;
            if (tm_sent_since_up[p] > tm_credits_since_up[p])
              fail($sformatf("port %0d: traffic manager spent a credit from before tm_link_up rose", p));
            if (tm_first_gap[p] < 0)
              tm_first_gap[p] = tm_edges_since_up[p];
            // a core reset has begun and the link is not seen down yet, so the FIFO loses it, with a count only at
            // the fall
            if (tm_void[p]) begin
              tm_launched[p][0] = SENT_VOID;
              tm_launched_after_reset[p]++;
            end else begin
              model.descriptor_sent(p, item.descriptor, cycle);
              tm_launched[p][0] = SENT_LIVE;
              tm_launched_descriptor[p][0] = item.descriptor;
            end
          end
        end
        if (send) begin
          tm_last_launch[p] = tm_edge;
          sent_at[item.serial] = cycle;
          tm_sent_total[p]++;
          if (item.after_region >= 0 && late_pending.exists(item.after_region)) begin
            late_pending.delete(item.after_region);
            tag_taken[p][tag_of(item.descriptor)] = 0;
            hold_tag(p, tag_of(item.descriptor), cycle + LAND_CYCLES + 1);
          end
          tm_desc_data[128*p +: 128] <= item.descriptor;
          void'(tm_queue[p].pop_front());
        end
      end
      tm_desc_valid[p] <= send;
    end
  end

  // parser agent

  typedef struct {
    int port;
    bit [6:0] tag;
    bit [383:0] data;
    int serial;
    int need_descriptor;
    longint land_wait;
    longint not_before;
  } region_item_t;

  region_item_t parser_queue[$];
  bit parser_hold = 0;
  int accepted_count = 0;
  int accepted_port[PORTS];
  longint accept_history[$];

  // deparser, MAC and reset monitor

  int mac_slots[PORTS];
  int mac_drain[PORTS];
  bit mac_hold[PORTS];
  bit mac_rogue[PORTS];
  int mac_void_sent;
  longint mac_busy[PORTS][$];
  int mac_uncredited[PORTS];
  int mac_credits_sent[PORTS];
  int mac_delivered[PORTS];
  bit mac_link = 0;

  // The arbiter's order, from the pins (Interface specification, Regions in, Telemetry, and
  // Departure and regions out; Sausalito-EMI specification, Pipeline). A region transferred at
  // edge T waits in the two-entry skid and is accepted into the pipe at an edge A after T at
  // which it is at the head and its port holds a staging reservation. Each port has STAGE_DEPTH
  // reservations after a core reset; an acceptance takes one and a grant returns it for the next
  // edge. The one other edge at which the head waits is one that starts a cycle with prs_ready
  // low for a telemetry access, and an edge that accepts a region is always followed by a cycle
  // with prs_ready high, so the bench decides an acceptance at edge A from prs_ready sampled at
  // A+1. A region accepted at edge A is eligible for a grant at edge A+3 and later. A credit
  // sampled at edge E with mac_link_up high is in the counter for a grant at edge E+2 and later,
  // and a grant uses one. Among the ports with an eligible region and a credit, the grant goes to
  // the first after the last port granted, in increasing port number and wrapping from 7 to 0,
  // and to the first from port 0 after a core reset. A grant at edge G shows on dps_valid and
  // dps_port as sampled at edge G+4.
  typedef struct {
    int port;
    bit [7:0] eligible;
    int last;
  } arbiter_grant_t;
  typedef struct {
    int port;
    longint at;
  } skid_entry_t;
  localparam int ARB_UNKNOWN = -2;
  skid_entry_t arb_skid[$];
  int arb_reservation[PORTS];
  longint arb_accepted[PORTS][$];
  int arb_credit[PORTS];
  bit [7:0] arb_pulse;
  int arb_last;
  int arb_granted;
  arbiter_grant_t arb_pipe[$];
  int arb_grants;
  int arb_contended;
  int arb_passed_over;
  int arb_all_eligible;
  int arb_checked;

  function automatic void arbiter_clear();
    arbiter_grant_t unknown;
    unknown.port = ARB_UNKNOWN;
    unknown.eligible = '0;
    unknown.last = -1;
    arb_skid.delete();
    for (int p = 0; p < PORTS; p++) begin
      arb_reservation[p] = DEPTH;
      arb_accepted[p].delete();
      arb_credit[p] = 0;
    end
    arb_pulse = '0;
    arb_last = -1;
    arb_granted = -1;
    arb_pipe.delete();
    repeat (4)
      arb_pipe.push_back(unknown);
  endfunction

  // one clk_core edge; every pin is read as sampled at this edge
  function automatic void arbiter_step(bit active);
    arbiter_grant_t due;
    arbiter_grant_t next;
    int lowest;
    int eligible_count;
    int accepted;
    if (!active) begin
      arbiter_clear();
      return;
    end
    // what dps_* shows now was granted four edges ago
    due = arb_pipe.pop_front();
    if (due.port != ARB_UNKNOWN) begin
      arb_checked++;
      if (due.port < 0 && dps_valid)
        fail($sformatf("arbiter: region of port %0d out with no grant due (no port was eligible)", dps_port));
      else if (due.port >= 0 && !dps_valid)
        fail($sformatf("arbiter: no region out, but port %0d was due (eligible %08b, last granted %0d)", due.port,
                       due.eligible, due.last));
      else if (due.port >= 0 && dps_port != 3'(due.port))
        fail($sformatf("arbiter: region of port %0d out, but the round robin grants port %0d (eligible %08b, last granted %0d)",
                       dps_port, due.port, due.eligible, due.last));
    end
    // acceptance at the last edge, with the reservations as they stood before it
    accepted = -1;
    if (arb_skid.size() > 0 && arb_skid[0].at + 2 <= cycle && arb_reservation[arb_skid[0].port] > 0 && prs_ready) begin
      accepted = arb_skid[0].port;
      void'(arb_skid.pop_front());
      arb_accepted[accepted].push_back(cycle - 1);
    end
    if (accepted >= 0)
      arb_reservation[accepted]--;
    if (arb_granted >= 0)
      arb_reservation[arb_granted]++;
    // the grant at this edge
    next.port = -1;
    next.last = arb_last;
    next.eligible = '0;
    lowest = -1;
    eligible_count = 0;
    for (int p = 0; p < PORTS; p++)
      if (arb_credit[p] > 0 && arb_accepted[p].size() > 0 && arb_accepted[p][0] + 3 <= cycle) begin
        next.eligible[p] = 1;
        eligible_count++;
        if (lowest < 0)
          lowest = p;
      end
    for (int k = 1; k <= PORTS && next.port < 0; k++) begin
      int p;
      p = (arb_last + k) % PORTS;
      if (arb_last < 0)
        p = k - 1;
      if (next.eligible[p])
        next.port = p;
    end
    arb_granted = next.port;
    if (next.port >= 0) begin
      arb_grants++;
      if (eligible_count > 1)
        arb_contended++;
      if (next.port != lowest)
        arb_passed_over++;
      if (eligible_count == PORTS)
        arb_all_eligible++;
      arb_credit[next.port]--;
      void'(arb_accepted[next.port].pop_front());
      arb_last = next.port;
    end
    arb_pipe.push_back(next);
    // credits sampled at the last edge reach the counters now, those sampled at this edge at the next
    for (int p = 0; p < PORTS; p++)
      arb_credit[p] += arb_pulse[p];
    arb_pulse = mac_credit & {8{mac_link_up}};
    if (prs_valid && prs_ready) begin
      skid_entry_t entry;
      entry.port = prs_port;
      entry.at = cycle;
      arb_skid.push_back(entry);
    end
  endfunction

  int out_count = 0;
  int out_port[PORTS];
  int out_miss = 0;
  longint out_history[$];
  bit [31:0] last_departure = 0;
  bit any_departure = 0;
  longint latency_min = 1 << 30;
  longint latency_max = 0;
  int core_reset_edges = 0;
  longint core_release = -100000;
  longint core_reset_start = -100000;
  bit core_in_reset = 1;
  bit core_reset_acted = 0;
  int prs_ready_low = 0;
  int status_changes = 0;
  longint status_changed_at = 0;
  bit [15:0] status_last = 0;

  always @(posedge clk_core) begin
    bit [15:0] status_now;
    bit mac_link_now;

    arbiter_step(core_reset_acted && rst_core_n);

    // reset phases
    if (!rst_core_n) begin
      core_reset_edges++;
      core_in_reset = 1;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_reset_edges = 0;
      core_release = cycle;
    end

    // The reset synchronizer starts unknown at power-up and only catches the reset at the first edge, so the
    // outputs are judged from the third edge. A later reset reaches the synchronizer at once.
    if (core_reset_edges >= 3)
      core_reset_acted = 1;
    if (core_reset_acted && core_reset_edges >= 2 && (dps_valid || prs_ready))
      fail("dps_valid or prs_ready high while rst_core_n is low");
    if (core_reset_acted && (core_reset_edges >= 2 || (rst_core_n && cycle < core_release + 128)) && mac_link_up)
      fail("mac_link_up high before the telemetry sweep can have ended");
    if (rst_core_n && cycle < core_release + 128 && prs_ready)
      fail("prs_ready high before the telemetry sweep can have ended");
    if (rst_core_n && cycle == core_release + 200 && !mac_link_up)
      fail("mac_link_up still low 200 cycles after the core reset, the sweep takes 128");

    // regions out
    if (dps_valid && core_reset_acted && core_reset_edges < 2) begin
      int p;
      bit patched;
      bit [31:0] departure;
      int serial;
      longint accepted;
      p = dps_port;
      if (model.expected[p].size() > 0)
        accepted = model.expected[p][0].cycle;
      else
        accepted = cycle;
      check(model.region_out(p, dps_tag, dps_miss, dps_data, cycle, ptp_at($realtime - 24.0), ptp_at($realtime),
                             patched, departure, serial));
      if (serial >= 0) begin
        delivered_at[serial] = cycle;
        hold_tag(p, dps_tag, cycle + 64);
        if (!late_pending.exists(serial))
          tag_taken[p][dps_tag] = 0;
      end
      if (patched) begin
        if (any_departure && departure - last_departure > 32'h8000_0000)
          fail($sformatf("departure time %08h is earlier than the one before, %08h", departure, last_departure));
        last_departure = departure;
        any_departure = 1;
      end
      if (cycle - accepted < latency_min)
        latency_min = cycle - accepted;
      if (cycle - accepted > latency_max)
        latency_max = cycle - accepted;
      if (mac_busy[p].size() >= mac_slots[p])
        fail($sformatf("port %0d: region delivered with all %0d MAC slots full", p, mac_slots[p]));
      mac_busy[p].push_back(cycle + mac_drain[p]);
      mac_delivered[p]++;
      out_count++;
      out_port[p]++;
      out_miss += dps_miss;
      out_history.push_back(cycle);
    end

    if (!rst_core_n && core_reset_edges == 1) begin
      core_reset_start = cycle;
      for (int p = 0; p < PORTS; p++)
        foreach (model.expected[p][i]) begin
          flushed_at[model.expected[p][i].serial] = cycle;
          if (!late_pending.exists(model.expected[p][i].serial))
            release_tag(p, model.expected[p][i].tag, cycle - 64);
        end
      model.reset_core(cycle);
      for (int p = 0; p < PORTS; p++)
        tm_void[p] = 1;
    end

    // MAC agents
    mac_link_now = core_reset_acted && mac_link_up;
    for (int p = 0; p < PORTS; p++) begin
      while (mac_busy[p].size() > 0 && mac_busy[p][0] <= cycle && !mac_hold[p]) begin
        void'(mac_busy[p].pop_front());
        mac_uncredited[p]++;
      end
      if (mac_link && !mac_link_now) begin
        mac_uncredited[p] = mac_slots[p] - mac_busy[p].size();
        mac_credits_sent[p] = 0;
        mac_delivered[p] = 0;
      end
    end
    if (!mac_link_now)
      for (int p = 0; p < PORTS; p++) begin
        mac_credits_sent[p] = 0;
        mac_delivered[p] = 0;
      end
    mac_link = mac_link_now;
    for (int p = 0; p < PORTS; p++) begin
      bit pulse;
      pulse = mac_link && mac_uncredited[p] > 0;
      if (pulse) begin
        mac_uncredited[p]--;
        mac_credits_sent[p]++;
      end
      // a MAC that breaks its rule and sends while the link is low; the design must not count these
      if (mac_rogue[p] && (!rst_core_n || cycle < core_release + 120) && cycle[0]) begin
        pulse = 1;
        mac_void_sent++;
      end
      mac_credit[p] <= pulse;
    end

    // parser
    if (prs_valid && prs_ready && rst_core_n) begin
      region_item_t item;
      item = parser_queue.pop_front();
      model.region_accepted(item.port, item.tag, item.data, cycle, item.serial);
      accepted_at[item.serial] = cycle;
      accepted_count++;
      accepted_port[item.port]++;
      accept_history.push_back(cycle);
      if (model.in_flight(item.port) > DEPTH + 6)
        fail($sformatf("port %0d: %0d regions accepted and not delivered, staging holds %0d", item.port,
                       model.in_flight(item.port), DEPTH));
    end
    if (rst_core_n && mac_link_up && !prs_ready)
      prs_ready_low++;
    if (parser_queue.size() > 0 && !parser_hold) begin
      region_item_t item;
      item = parser_queue[0];
      if (cycle >= item.not_before && (item.need_descriptor < 0 ||
          (sent_at.exists(item.need_descriptor) && sent_at[item.need_descriptor] + item.land_wait <= cycle))) begin
        prs_valid <= 1;
        prs_port <= item.port;
        prs_tag <= item.tag;
        prs_data <= item.data;
      end else if (!prs_valid || prs_ready)
        prs_valid <= 0;
    end else if (prs_valid && prs_ready)
      prs_valid <= 0;

    // link state as the register port should report it
    status_now = {tm_link_up, 7'h0, mac_link_up};
    if (status_now != status_last) begin
      status_changed_at = cycle;
      status_last = status_now;
    end
  end

  // register port master

  int cfg_phase = 0;
  int cfg_replays = 0;
  int cfg_reset_edges = 0;
  bit cfg_reset_acted = 0;
  bit cfg_reset_seen = 0;

  // a cfg reset shorter than a clk_cfg period still resets the master
  always @(negedge rst_cfg_n)
    cfg_reset_seen = 1;
  longint cfg_timeout = 4000;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n)
      cfg_reset_edges++;
    else
      cfg_reset_edges = 0;
    if (cfg_reset_edges >= 3)
      cfg_reset_acted = 1;
    if (cfg_reset_acted && cfg_reset_edges >= 2 && cfg_ack)
      fail("cfg_ack high while rst_cfg_n is low");
    if (rst_cfg_n && cfg_phase == 0 && cfg_ack)
      fail("cfg_ack high with no request (an acknowledge from an earlier access)");
  end

  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] value, output bit done, output longint requested,
                            output longint acknowledged);
    int waited;
    bit done_check;
    done = 0;
    done_check = 1;
    value = 0;
    @(posedge clk_cfg);
    while (!rst_cfg_n || cfg_ack)
      @(posedge clk_cfg);
    cfg_reset_seen = 0;
    cfg_req <= 1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_phase = 1;
    requested = cycle;
    model.register_requested(write, address, data, cycle);
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n || cfg_reset_seen) begin
        cfg_req <= 0;
        cfg_phase = 0;
        acknowledged = cycle;
        return;
      end
      if (cfg_ack)
        break;
      waited++;
      if (waited > cfg_timeout / 10) begin
        fail($sformatf("register port: no acknowledge for %s %04h", write ? "write" : "read", address));
        cfg_req <= 0;
        cfg_phase = 0;
        return;
      end
    end
    value = cfg_rdata;
    acknowledged = cycle;
    // A core reset during the access either came after the core side had acknowledged, or cut the access off,
    // which is then taken again after the reset. The tests keep the reset long enough to tell the two apart.
    if (core_reset_start > requested) begin
      if (core_release > core_reset_start && acknowledged > core_release + 10) begin
        cfg_replays++;
        model.register_requested(write, address, data, core_release);
      end else
        done_check = 0;
    end
    model.register_acknowledged(write, address, cycle);
    cfg_req <= 0;
    cfg_phase = 2;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n || !cfg_ack)
        break;
      if (cfg_ack && cfg_rdata != value)
        fail($sformatf("register port: cfg_rdata changed to %08h before cfg_ack fell", cfg_rdata));
      waited++;
      if (waited > 50) begin
        fail("register port: cfg_ack stays high after cfg_req fell");
        break;
      end
    end
    cfg_phase = 0;
    done = done_check;
  endtask

  function automatic bit credits_quiet();
    if (!mac_link_up || cycle < status_changed_at + 64)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (mac_uncredited[p] != 0 || model.in_flight(p) != 0)
        return 0;
    return 1;
  endfunction

  task automatic cfg_write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] value;
    bit done;
    longint requested;
    longint acknowledged;
    cfg_access(1, address, data, value, done, requested, acknowledged);
  endtask

  task automatic cfg_read_check(bit [15:0] address, output bit [31:0] value);
    bit done;
    longint requested;
    longint acknowledged;
    bit [7:0] credits[PORTS];
    bit quiet;
    int credit_total;
    credit_total = 0;
    for (int p = 0; p < PORTS; p++)
      credit_total += mac_credits_sent[p] + mac_delivered[p];
    quiet = credits_quiet();
    cfg_access(0, address, 0, value, done, requested, acknowledged);
    quiet &= credits_quiet() && status_changed_at < requested;
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 8'(mac_credits_sent[p] - mac_delivered[p]);
      credit_total -= mac_credits_sent[p] + mac_delivered[p];
    end
    quiet &= (credit_total == 0);
    if (!mac_link_up && cycle < core_release + 128)
      for (int p = 0; p < PORTS; p++) begin
        credits[p] = 0;
        quiet = 1;
      end
    if (done && (address != 16'h0001 || status_changed_at < requested))
      check(model.register_read(address, value, status_last, credits, quiet));
  endtask

  task automatic cfg_read(bit [15:0] address);
    bit [31:0] value;
    cfg_read_check(address, value);
  endtask

  // both halves of a telemetry word, the high half from the holding register
  task automatic telemetry_read(int q, bit clear, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    bit done;
    longint requested;
    longint acknowledged;
    longint unused_requested;
    longint unused_acknowledged;
    bit [15:0] base;
    base = clear ? 16'h1800 : 16'h1000;
    cfg_access(0, base + 16'(2 * q), 0, low, done, requested, acknowledged);
    if (!done) begin
      check(model.telemetry_access(q, clear, requested, acknowledged + 200, 0, 0));
      word = 0;
      return;
    end
    cfg_access(0, base + 16'(2 * q + 1), 0, high, done, unused_requested, unused_acknowledged);
    word = {high, low};
    check(model.telemetry_access(q, clear, requested, acknowledged, 1, word));
  endtask

  // stimulus

  function automatic bit [383:0] random_region();
    bit [383:0] data;
    for (int i = 0; i < 12; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic descriptor_t random_descriptor(bit [6:0] tag, int queue);
    bit [31:0] enqueue_time;
    bit [31:0] sojourn;
    bit [19:0] occupancy;
    int pick;
    enqueue_time = $urandom;
    pick = $urandom_range(0, 9);
    if (pick < 6)
      sojourn = $urandom_range(0, 4000);
    else if (pick < 8)
      sojourn = $urandom_range(0, 32'h0030_0000);
    else
      sojourn = $urandom;
    occupancy = (pick == 3) ? 20'hF_FFFF : 20'($urandom);
    return make_descriptor(tag, (queue < 0) ? 10'($urandom) : 10'(queue), 14'($urandom), enqueue_time,
                           enqueue_time + sojourn, occupancy, 4'($urandom), 9'($urandom));
  endfunction

  function automatic int send_packet(int p, bit [6:0] tag, descriptor_t d, bit [383:0] data, int mode,
                                     longint delay);
    tm_item_t descriptor_item;
    region_item_t region_item;
    int descriptor_serial;
    int region_serial;
    descriptor_serial = serial_next++;
    region_serial = serial_next++;
    d[6:0] = tag;
    descriptor_item.descriptor = d;
    descriptor_item.serial = descriptor_serial;
    descriptor_item.after_region = (mode == REGION_FIRST) ? region_serial : -1;
    descriptor_item.delay = delay;
    region_item.port = p;
    region_item.tag = tag;
    region_item.data = data;
    region_item.serial = region_serial;
    region_item.need_descriptor = (mode == DESC_FIRST) ? descriptor_serial : -1;
    region_item.land_wait = (mode == DESC_FIRST) ? delay + LAND_CYCLES : 0;
    region_item.not_before = 0;
    if (mode == REGION_FIRST)
      late_pending[region_serial] = 1;
    if (mode != REGION_ONLY)
      tm_queue[p].push_back(descriptor_item);
    if (mode != DESC_ONLY)
      parser_queue.push_back(region_item);
    return region_serial;
  endfunction

  // one packet with a fresh tag; -1 when the port has none free
  function automatic int packet(int p, int queue);
    int t;
    t = take_tag(p);
    if (t < 0)
      return -1;
    return send_packet(p, 7'(t), random_descriptor(7'(t), queue), random_region(), DESC_FIRST, 0);
  endfunction

  // keeps the parser busy with packets to the ports of the mask in turn
  task automatic traffic(bit [7:0] ports, int count, int queue, int backlog);
    int p;
    p = 0;
    while (count > 0) begin
      @(posedge clk_core);
      while (parser_queue.size() < backlog && count > 0) begin
        int tries;
        tries = 0;
        while ((!ports[p] || packet(p, queue) < 0) && tries < 16) begin
          p = (p + 1) % PORTS;
          tries++;
        end
        if (tries >= 16)
          break;
        p = (p + 1) % PORTS;
        count--;
      end
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_links();
    int waited;
    waited = 0;
    while (!(mac_link_up && tm_link_up == 8'hFF) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("links not up after 5000 cycles: mac_link_up %0d, tm_link_up %02h", mac_link_up, tm_link_up));
    wait_cycles(80);
  endtask

  // every region leaves, the MAC gets its slots back, and the registers agree with the model
  task automatic drain();
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      busy = parser_queue.size() > 0;
      for (int p = 0; p < PORTS; p++)
        busy |= tm_queue[p].size() > 0 || model.in_flight(p) > 0 || mac_busy[p].size() > 0 ||
                mac_uncredited[p] > 0;
    end while (busy && waited < 20000);
    if (busy) begin
      string text;
      text = $sformatf("not drained: parser %0d", parser_queue.size());
      for (int p = 0; p < PORTS; p++)
        text = {text, $sformatf(", port %0d tm %0d in flight %0d mac %0d", p, tm_queue[p].size(),
                                model.in_flight(p), mac_busy[p].size())};
      fail(text);
    end
    wait_cycles(LAND_CYCLES + 80);
    for (int p = 0; p < PORTS; p++)
      model.settle(p, cycle);
  endtask

  task automatic audit(bit [7:0] ports, int telemetry_queues);
    int checked;
    cfg_read(16'h0001);
    for (int p = 0; p < PORTS; p++) begin
      cfg_read(16'h0010 + 16'(p));
      if (!ports[p])
        continue;
      for (int a = 0; a <= 4; a++)
        if (a != 1)
          cfg_read(16'h0800 + 16'(256 * p + a));
    end
    checked = 0;
    for (int q = 0; q < QUEUES && checked < telemetry_queues; q++) begin
      bit [63:0] word;
      int pick;
      pick = (q * 389 + seed) % QUEUES;
      if (model.touched[pick] && !model.tainted[pick]) begin
        telemetry_read(pick, 0, word);
        checked++;
      end
    end
  endtask

  task automatic program_map(int p, map_t map);
    cfg_write_register(16'h0830 + 16'(256 * p), map[31:0]);
    cfg_write_register(16'h0831 + 16'(256 * p), {16'h0, map[47:32]});
    cfg_write_register(16'h0832 + 16'(256 * p), 0);
  endtask

  function automatic map_t random_map(int departure_container);
    map_t map;
    for (int i = 0; i < 12; i++)
      map[4*i +: 4] = 4'($urandom_range(0, 14));
    if (departure_container >= 0)
      map[4*departure_container +: 4] = 4'd15;
    return map;
  endfunction

  task automatic start_clean();
    rst_core_n = 0;
    rst_tm_n = 0;
    rst_cfg_n = 0;
    // both sides of the descriptor FIFO need 24 clk_tm cycles of common reset to take a known phase
    fork
      repeat (24) @(posedge clk_tm);
      repeat (12) @(negedge clk_cfg);
    join
    rst_tm_n = 1;
    rst_cfg_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    wait_links();
  endtask

  task automatic core_reset(int length);
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1;
  endtask

  // throughput: the fewest handshakes in any four-cycle window of a span
  function automatic int fewest_in_four(longint history[$], longint from, longint to);
    int fewest;
    fewest = 4;
    for (longint start = from; start + 4 <= to; start++) begin
      int count;
      count = 0;
      foreach (history[i])
        if (history[i] >= start && history[i] < start + 4)
          count++;
      if (count < fewest)
        fewest = count;
    end
    return fewest;
  endfunction

  `include "emi_tests.svh"

  // watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit));
    #(limit * 1.0);
    $display("ERROR watchdog: test %s still running at %0d ns", test_name, limit);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($urandom(seed));
    ptp_start = $urandom;
    ptp_first = 1.0 + ($urandom_range(0, 3199) / 1000.0);
    void'($value$plusargs("tod_start=%h", ptp_start));
    model = new();
    // gate-level runs fill unset bench variables at random, so every agent's state is set here
    for (int p = 0; p < PORTS; p++) begin
      mac_slots[p] = 32;
      mac_drain[p] = 4;
      mac_hold[p] = 0;
      mac_uncredited[p] = 32;
      mac_credits_sent[p] = 0;
      mac_delivered[p] = 0;
      tm_credits[p] = 0;
      tm_link[p] = 0;
      tm_credits_since_up[p] = 0;
      tm_sent_since_up[p] = 0;
      tm_sent_total[p] = 0;
      tm_edges_since_up[p] = 0;
      tm_first_gap[p] = -1;
      tm_force[p] = 0;
      tm_hold[p] = 0;
      tm_saw_down[p] = 0;
      tm_void[p] = 0;
      tm_keep_late[p] = 0;
      tm_launched[p][0] = 0;
      tm_launched[p][1] = 0;
      tm_launched_after_reset[p] = 0;
      tm_counted_at_fall[p] = 0;
      tm_down_edges[p] = 0;
      tm_only_at[p] = -1;
      tm_last_launch[p] = -1;
      tm_fall_edge[p] = -1;
      mac_rogue[p] = 0;
      tag_next[p] = 0;
      accepted_port[p] = 0;
      out_port[p] = 0;
      for (int t = 0; t < TAGS; t++) begin
        tag_free[p][t] = 0;
        tag_taken[p][t] = 0;
      end
    end
    tm_edge = 0;
    tm_reset_edges = 0;
    tm_reset_acted = 0;
    tm_released_edges = 0;
    tm_shortest_down = 1 << 30;
    tm_discarded = 0;
    mac_void_sent = 0;
    arb_grants = 0;
    arb_contended = 0;
    arb_passed_over = 0;
    arb_all_eligible = 0;
    arb_checked = 0;
    arbiter_clear();

    start_clean();
    run_test();
    drain();

    $display("regions in %0d out %0d (missed %0d, hit %0d, lost to reset %0d), latency %0d to %0d cycles, prs_ready low %0d cycles",
             accepted_count, out_count, out_miss, model.hits, model.flushed, latency_min, latency_max, prs_ready_low);
    $display("arbiter: %0d grants, %0d with several ports eligible, %0d with all eight, %0d past a lower eligible port, %0d edges checked",
             arb_grants, arb_contended, arb_all_eligible, arb_passed_over, arb_checked);
    if (accepted_count != out_count + model.flushed)
      fail($sformatf("%0d regions accepted, %0d delivered and %0d lost to core resets", accepted_count, out_count,
                     model.flushed));
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
