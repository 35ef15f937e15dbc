  // shared steps

  function automatic map_t metadata_map();
    map_t map;
    map = IDENTITY_MAP;
    map[4*8 +: 4] = 4'd12;
    map[4*9 +: 4] = 4'd13;
    map[4*10 +: 4] = 4'd14;
    map[4*11 +: 4] = 4'd15;
    return map;
  endfunction

  task automatic reuse_wait(int p, int t);
    while (tag_taken[p][t] || tag_free[p][t] > cycle)
      @(posedge clk_core);
    tag_taken[p][t] = 1;
  endtask

  function automatic int claim_tag(int p);
    int t;
    t = take_tag(p);
    if (t < 0)
      fail($sformatf("port %0d: no tag free", p));
    return t;
  endfunction

  task automatic wait_tm_idle();
    bit busy;
    do begin
      @(posedge clk_core);
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        busy |= tm_queue[p].size() > 0;
    end while (busy);
  endtask

  // each traffic manager had descriptors waiting, so it sends at the first edge of tm_link_up
  function automatic void first_descriptors();
    for (int p = 0; p < PORTS; p++)
      if (tm_first_gap[p] != 1)
        fail($sformatf("port %0d: first descriptor sent %0d clk_tm edges after tm_link_up rose, not at the first",
                       p, tm_first_gap[p]));
  endfunction

  task automatic wait_parser_idle();
    while (parser_queue.size() > 0)
      @(posedge clk_core);
  endtask

  // regions per 1,000 cycles delivered over a window
  task automatic measure(int window, string label, output real rate);
    int first;
    first = out_count;
    wait_cycles(window);
    rate = (out_count - first) * 1000.0 / window;
    $display("%s %0d regions in %0d cycles", label, out_count - first, window);
  endtask

  // workload: every port in turn at line rate

  task automatic test_workload();
    real rate;
    for (int p = 0; p < PORTS; p++) begin
      program_map(p, metadata_map());
      cfg_write_register(16'h0810 + 16'(256 * p + p), 32'd2000);
    end
    fork
      traffic(8'hFF, 10700, -1, 64);
      begin
        while (out_count < 300)
          @(posedge clk_core);
        measure(10000, "workload", rate);
        $display("FIGURE regions_per_kcycle %0.1f", rate);
      end
    join
    drain();
    audit(8'hFF, 8);
  endtask

  // one port alone: STAGE_DEPTH regions in every four cycles

  task automatic test_single();
    int p;
    int first;
    int fewest_in;
    int fewest_out;
    int goal;
    longint from;
    longint to;
    p = $urandom_range(0, PORTS - 1);
    goal = (DEPTH < 4) ? DEPTH : 4;
    program_map(p, metadata_map());
    parser_hold = 1;
    for (int i = 0; i < 100; i++)
      void'(packet(p, -1));
    wait_tm_idle();
    wait_cycles(LAND_CYCLES + 8);
    first = accept_history.size();
    parser_hold = 0;
    wait_parser_idle();
    drain();
    from = accept_history[first];
    to = accept_history[accept_history.size() - 1];
    fewest_in = fewest_in_four(accept_history, from, to);
    fewest_out = fewest_in_four(out_history, out_history[out_history.size() - 100],
                                out_history[out_history.size() - 1]);
    $display("port %0d alone: 100 regions accepted in %0d cycles, at least %0d in and %0d out in every 4 cycles",
             p, to - from + 1, fewest_in, fewest_out);
    if (fewest_in < goal || fewest_out < goal)
      fail($sformatf("port %0d alone: %0d in and %0d out in some 4 cycles, STAGE_DEPTH %0d asks for %0d", p,
                     fewest_in, fewest_out, DEPTH, goal));
    $display("latency from handshake to deparser %0d cycles at the least", latency_min);
    if (latency_min > 9)
      fail($sformatf("handshake to deparser takes %0d cycles, at most 9 (6 to staging, 3 from grant)", latency_min));
    audit(8'(1 << p), 4);
    round_robin();
  endtask

  // Every port at once, for the arbiter's order, which the bench checks at every edge. Each MAC
  // holds its slots, so that each port spends its 32 credits and then fills its staging
  // reservations, until a region with no reservation stops the parser. All MACs then free their
  // slots at one edge, so every port takes a credit at each of the same edges and the round robin
  // turns through all eight ports.
  task automatic round_robin();
    int grants;
    int all_eligible;
    int passed_over;
    int stalled;
    int waited;
    grants = arb_grants;
    all_eligible = arb_all_eligible;
    passed_over = arb_passed_over;
    for (int q = 0; q < PORTS; q++)
      mac_hold[q] = 1;
    for (int i = 0; i < 40; i++)
      for (int q = 0; q < PORTS; q++)
        if (packet(q, -1) < 0)
          fail($sformatf("round robin: port %0d has no tag free", q));
    stalled = 0;
    waited = 0;
    while (stalled < 32 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
      if (prs_valid && !prs_ready)
        stalled++;
      else
        stalled = 0;
    end
    if (stalled < 32)
      fail("round robin: the parser never stopped with every MAC holding its slots");
    for (int q = 0; q < PORTS; q++)
      mac_hold[q] = 0;
    wait_parser_idle();
    drain();
    grants = arb_grants - grants;
    all_eligible = arb_all_eligible - all_eligible;
    passed_over = arb_passed_over - passed_over;
    $display("round robin: %0d grants, %0d with all eight ports eligible, %0d past a lower eligible port", grants,
             all_eligible, passed_over);
    if (all_eligible < 8 || passed_over < 8)
      fail($sformatf("round robin: %0d grants with all eight ports eligible and %0d past a lower port, the step needs 8 of each",
                     all_eligible, passed_over));
    audit(8'hFF, 0);
  endtask

  // one port alone at its full rate, its tags in turn and each reused after 128 regions, review finding R17

  task automatic test_single_port();
    int p;
    int first;
    int count;
    int out_of_turn;
    int tags_seen;
    int last_tag;
    longint span;
    real rate;
    p = $urandom_range(0, PORTS - 1);
    program_map(p, metadata_map());
    parser_hold = 1;
    for (int i = 0; i < 100; i++)
      void'(packet(p, -1));
    wait_tm_idle();
    wait_cycles(LAND_CYCLES + 4);
    first = accept_history.size();
    parser_hold = 0;
    count = 100;
    out_of_turn = 0;
    tags_seen = 0;
    last_tag = -1;
    fork
      while (count < 2600) begin
        @(posedge clk_core);
        while (count < 2600 && packet(p, -1) >= 0)
          count++;
      end
      while (count < 2600 || model.in_flight(p) > 0 || parser_queue.size() > 0) begin
        @(posedge clk_core);
        if (dps_valid && dps_port == p) begin
          if (last_tag >= 0 && dps_tag != 7'(last_tag + 1))
            out_of_turn++;
          last_tag = dps_tag;
          tags_seen++;
        end
      end
      begin
        wait_cycles(1100);
        measure(1000, "one port alone, sustained", rate);
      end
    join
    drain();

    // one region per cycle while the descriptors lead, then the rate of the descriptor link
    span = accept_history[first + 599] - accept_history[first] + 1;
    $display("port %0d alone: 600 regions accepted in %0d cycles, %0d of %0d tags out of turn, %0.1f regions per 1,000 cycles sustained",
             p, span, out_of_turn, tags_seen, rate);
    if (span > 606)
      fail($sformatf("port %0d alone: 600 regions took %0d cycles with their descriptors landed", p, span));
    if (out_of_turn > 0)
      fail($sformatf("port %0d alone: %0d regions left with a tag out of turn", p, out_of_turn));
    if (rate < 930)
      fail($sformatf("port %0d alone: %0.1f regions per 1,000 cycles, the descriptor link carries 950", p, rate));
    if (out_miss > 0)
      fail($sformatf("port %0d alone: %0d regions missed with tags reused every 128 regions", p, out_miss));
    audit(8'(1 << p), 4);
  endtask

  // crossbar: review findings R1, R3 and R14

  task automatic test_crossbar();
    map_t r1_map;
    map_t double_map;
    descriptor_t d;
    int t;
    r1_map = IDENTITY_MAP;
    r1_map[15:0] = 16'hFEDC;
    program_map(2, r1_map);
    cfg_write_register(16'h0800 + 16'(256 * 2 + 8'h2F), 32'h000F_FFFE);
    double_map = random_map(5);
    double_map[4*11 +: 4] = 4'd15;
    program_map(4, double_map);

    // widest metadata: occupancy 0xFFFFF and length 0x3FFF, each word in a container
    t = claim_tag(2);
    d = make_descriptor(7'(t), 10'h3FF, 14'h3FFF, 32'h1000_0000, 32'h0FFF_FFFF, 20'hF_FFFF, 4'hF, 9'h1FF);
    void'(send_packet(2, 7'(t), d, random_region(), DESC_FIRST, 0));
    t = claim_tag(2);
    d = make_descriptor(7'(t), 10'h000, 14'h0000, 32'h8000_0000, 32'h8000_0000, 20'h0_0000, 4'h0, 9'h000);
    void'(send_packet(2, 7'(t), d, random_region(), DESC_FIRST, 0));
    t = claim_tag(2);
    d = make_descriptor(7'(t), 10'h155, 14'h2AAA, 32'h0000_0001, 32'h000F_FFFF, 20'hA_AAAA, 4'h5, 9'h0AA);
    void'(send_packet(2, 7'(t), d, random_region(), DESC_FIRST, 0));

    // pass-through map on port 3, departure time twice on port 4, and a miss on each
    for (int i = 0; i < 6; i++) begin
      void'(packet(3, -1));
      void'(packet(4, -1));
    end
    t = claim_tag(3);
    void'(send_packet(3, 7'(t), random_descriptor(7'(t), -1), random_region(), REGION_ONLY, 0));
    t = claim_tag(4);
    void'(send_packet(4, 7'(t), random_descriptor(7'(t), -1), random_region(), REGION_ONLY, 0));
    drain();

    // maps rewritten and committed at line rate while port 5 holds regions in staging
    fork
      traffic(8'hE1, 3500, -1, 48);
      begin
        for (int k = 0; k < 14; k++) begin
          if (k % 5 == 0)
            mac_hold[5] = 1;
          program_map(5, random_map(k % 12));
          if (k % 5 == 1)
            mac_hold[5] = 0;
        end
        mac_hold[5] = 0;
      end
    join
    drain();
    $display("port 5 regions matched maps up to the %0dth of %0d committed", model.last_map[5],
             model.maps[5].size() - 1);

    // every port, with each container taking each of the sixteen sources once over sixteen maps
    for (int k = 0; k < 16; k++) begin
      map_t map;
      for (int i = 0; i < 12; i++)
        map[4*i +: 4] = 4'((i + k) % 16);
      for (int p = 0; p < PORTS; p++)
        program_map(p, map);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 2; i++)
          void'(packet(p, -1));
      drain();
    end
    audit(8'hFF, 6);
  endtask

  // telemetry: review finding R2, read and clear of a queue updated every cycle

  task automatic test_telemetry_clear();
    int q;
    int accesses;
    bit [63:0] word;
    bit [31:0] value;
    q = $urandom_range(0, QUEUES - 9);
    for (int p = 0; p < PORTS; p++)
      cfg_write_register(16'h0810 + 16'(256 * p), 32'd2000);
    accesses = 0;
    fork
      begin
        int p;
        int count;
        p = 0;
        count = 0;
        while (count < 3600) begin
          @(posedge clk_core);
          while (parser_queue.size() < 96) begin
            int t;
            int pick;
            descriptor_t d;
            t = take_tag(p);
            if (t < 0)
              break;
            pick = $urandom_range(0, 19);
            // every update names the macro of q, so register accesses need a forced slot
            d = random_descriptor(7'(t), (pick < 17) ? q : q + 8);
            d[118:115] = 4'h0;
            d[94:63] = d[62:31] + $urandom_range(0, 4000);
            void'(send_packet(p, 7'(t), d, random_region(), DESC_FIRST, 0));
            p = (p + 1) % PORTS;
            count++;
          end
        end
      end
      begin
        wait_cycles(300);
        for (int i = 0; i < 18; i++) begin
          telemetry_read(q, (i % 6) != 2, word);
          accesses++;
          if (i == 7) begin
            // the high half comes from the holding register, whatever queue the address names
            cfg_read_check(16'h1000 + 16'(2 * q + 1), value);
            if (value != word[63:32])
              fail($sformatf("high half read again: %08h, holding register had %08h", value, word[63:32]));
            cfg_read_check(16'h1800 + 16'(2 * ((q + 77) % QUEUES) + 1), value);
            if (value != word[63:32])
              fail($sformatf("high half of another queue: %08h, holding register had %08h", value, word[63:32]));
            cfg_write_register(16'h1000 + 16'(2 * q), 32'hFFFF_FFFF);
            cfg_write_register(16'h1800 + 16'(2 * q), 32'hFFFF_FFFF);
          end
        end
        telemetry_read(q + 8, 1, word);
        accesses++;
      end
    join
    drain();
    telemetry_read(q, 1, word);
    telemetry_read(q + 8, 1, word);
    telemetry_read(q, 0, word);
    if (word != 0)
      fail($sformatf("queue %0d: %016h after read and clear with no update since", q, word));
    $display("queue %0d: %0d marks sent, %0d counted by read and clear; prs_ready low %0d cycles for %0d accesses", q,
             model.marks_sent[q], model.marks_read[q], prs_ready_low, accesses);
    if (model.marks_read[q] != model.marks_sent[q])
      fail($sformatf("queue %0d: read and clear counted %0d marks, %0d were sent", q, model.marks_read[q],
                     model.marks_sent[q]));
    if (prs_ready_low > 4 * accesses + 40)
      fail($sformatf("prs_ready low %0d cycles for %0d telemetry accesses", prs_ready_low, accesses));
    if (prs_ready_low == 0)
      fail("telemetry accesses completed with every cycle taken by updates, yet prs_ready never fell");
    audit(8'hFF, 4);
  endtask

  // late descriptors: review findings R7 and R12, overwrite and a descriptor racing its region

  task automatic test_late_descriptor();
    int sure[4];
    int band[4];
    int never[4];
    int lost[4];
    int again[4];
    int racing[4];
    int serial[4];
    int over;
    bit [31:0] value;
    descriptor_t d;
    fork
      traffic(8'hF0, 900, -1, 24);
    join_none

    // delays count from acceptance: surely late, either outcome, never late (beyond the rules), no descriptor
    for (int p = 0; p < 4; p++) begin
      sure[p] = claim_tag(p);
      band[p] = claim_tag(p);
      never[p] = claim_tag(p);
      lost[p] = claim_tag(p);
      again[p] = claim_tag(p);
      racing[p] = claim_tag(p);
      serial[p] = send_packet(p, 7'(sure[p]), random_descriptor(7'(sure[p]), 100 + p), random_region(),
                              REGION_FIRST, 19 + 2 * p);
      void'(send_packet(p, 7'(band[p]), random_descriptor(7'(band[p]), 104 + p), random_region(), REGION_FIRST,
                        40 + 6 * p));
      void'(send_packet(p, 7'(never[p]), random_descriptor(7'(never[p]), 108 + p), random_region(), REGION_FIRST,
                        95 + 4 * p));
      void'(send_packet(p, 7'(lost[p]), random_descriptor(7'(lost[p]), 112 + p), random_region(), REGION_ONLY, 0));
      void'(send_packet(p, 7'(again[p]), random_descriptor(7'(again[p]), 116 + p), random_region(), REGION_FIRST,
                        12));
      void'(send_packet(p, 7'(racing[p]), random_descriptor(7'(racing[p]), 1000 + p), random_region(), DESC_FIRST,
                        -LAND_CYCLES + 3 * p));
    end

    // a second descriptor on a valid tag
    over = claim_tag(1);
    d = random_descriptor(7'(over), 130);
    void'(send_packet(1, 7'(over), d, 0, DESC_ONLY, 0));
    wait_tm_idle();
    wait_cycles(LAND_CYCLES + 4);
    void'(send_packet(1, 7'(over), random_descriptor(7'(over), 131), random_region(), DESC_FIRST, 0));
    tag_taken[1][over] = 1;
    wait_parser_idle();
    wait_tm_idle();
    wait_cycles(100);
    for (int p = 0; p < 4; p++)
      $display("port %0d tag %0d: region accepted at cycle %0d, out at %0d, its descriptor sent at cycle %0d", p,
               sure[p], accepted_at[serial[p]], delivered_at[serial[p]], sent_at[serial[p] - 1]);
    cfg_read(16'h0900);

    // reuse once the missed state has expired: the late one written as valid, then descriptor first, then
    // region first and late again
    for (int p = 0; p < 4; p++) begin
      reuse_wait(p, never[p]);
      void'(send_packet(p, 7'(never[p]), 0, random_region(), REGION_ONLY, 0));
      reuse_wait(p, lost[p]);
      void'(send_packet(p, 7'(lost[p]), random_descriptor(7'(lost[p]), 150 + p), random_region(), DESC_FIRST, 0));
      reuse_wait(p, sure[p]);
      void'(send_packet(p, 7'(sure[p]), random_descriptor(7'(sure[p]), 154 + p), random_region(), DESC_FIRST, 0));
      reuse_wait(p, band[p]);
      void'(send_packet(p, 7'(band[p]), random_descriptor(7'(band[p]), 158 + p), random_region(), DESC_FIRST, 0));
      reuse_wait(p, again[p]);
      void'(send_packet(p, 7'(again[p]), random_descriptor(7'(again[p]), 160 + p), random_region(), REGION_FIRST,
                        14));
    end
    wait_parser_idle();
    wait_tm_idle();
    for (int p = 0; p < 4; p++) begin
      reuse_wait(p, again[p]);
      void'(send_packet(p, 7'(again[p]), random_descriptor(7'(again[p]), 164 + p), random_region(), DESC_FIRST, 0));
    end
    drain();

    // races at one-cycle steps on port 0 with the metadata in containers, so that a forwarded descriptor shows;
    // odd queues set the lowest bit of the forwarded fields
    program_map(0, metadata_map());
    for (int k = 0; k < 20; k++) begin
      int t;
      t = claim_tag(0);
      void'(send_packet(0, 7'(t), random_descriptor(7'(t), 201 + 2 * k), random_region(), DESC_FIRST,
                        -LAND_CYCLES + k % 10));
      wait_parser_idle();
      wait_tm_idle();
      wait_cycles(16);
    end
    drain();

    // the overwrite error is sticky until written
    cfg_read_check(16'h0900, value);
    if (!value[1])
      fail("port 1 STATUS: the overwrite error is not set after a descriptor replaced a valid one");
    cfg_write_register(16'h0901, 32'h1);
    cfg_read(16'h0900);
    audit(8'h0F, 12);
    late_on_every_port();
  endtask

  // A surely late descriptor on every port is dropped, and the tag stays not valid with no error. Its next region
  // must miss, and a descriptor after that must not find the tag valid.
  task automatic late_on_every_port();
    int tags[PORTS];
    bit [31:0] value;
    for (int p = 0; p < PORTS; p++)
      cfg_write_register(16'h0801 + 16'(256 * p), 32'h1);
    for (int p = 0; p < PORTS; p++) begin
      tags[p] = claim_tag(p);
      void'(send_packet(p, 7'(tags[p]), random_descriptor(7'(tags[p]), 170 + p), random_region(), REGION_FIRST,
                        19));
    end
    wait_parser_idle();
    wait_tm_idle();
    wait_cycles(LAND_CYCLES + 1);
    for (int p = 0; p < PORTS; p++) begin
      model.settle(p, cycle);
      if (model.state[p][tags[p]] != EMPTY)
        fail($sformatf("port %0d tag %0d: the late descriptor is not surely late, so its drop is not tested", p,
                       tags[p]));
      reuse_wait(p, tags[p]);
      void'(send_packet(p, 7'(tags[p]), 0, random_region(), REGION_ONLY, 0));
    end
    wait_parser_idle();
    for (int p = 0; p < PORTS; p++) begin
      reuse_wait(p, tags[p]);
      void'(send_packet(p, 7'(tags[p]), random_descriptor(7'(tags[p]), 180 + p), random_region(), DESC_FIRST,
                        0));
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      cfg_read_check(16'h0800 + 16'(256 * p), value);
      if (value[1])
        fail($sformatf("port %0d STATUS: overwrite error after a late descriptor was dropped", p));
    end
    audit(8'hFF, 0);
  endtask

  // core reset alone: review findings R5, R6, R12 and R16

  task automatic test_reset_core();
    int stale[PORTS][$];
    int dropped[$];
    int missed[PORTS][$];
    int pre_queue;
    real rate;
    bit [31:0] value;
    bit [63:0] word;
    for (int p = 0; p < PORTS; p++) begin
      mac_slots[p] = 8;
      mac_drain[p] = 60;
      mac_uncredited[p] = 8;
      mac_rogue[p] = 1;
    end

    // the first synchronous reset already left 32 credits; a short reset sets the slots to 8
    core_reset(4);
    wait_links();
    pre_queue = $urandom_range(0, QUEUES - 1);
    cfg_write_register(16'h0A10, 32'h0000_1234);
    program_map(3, metadata_map());

    // FIFO pointers at 10 on port 0 and 26 on port 1, others in mid-traffic
    for (int i = 0; i < 10; i++)
      void'(packet(0, pre_queue));
    for (int i = 0; i < 26; i++)
      void'(packet(1, -1));
    fork
      traffic(8'hFC, 700, -1, 32);
    join
    for (int p = 0; p < PORTS; p++)
      tm_saw_down[p] = 0;

    // descriptors still in the FIFO or in flight when the reset lands
    for (int p = 2; p < PORTS; p++)
      for (int i = 0; i < 6; i++) begin
        int t;
        t = claim_tag(p);
        void'(send_packet(p, 7'(t), random_descriptor(7'(t), -1), 0, DESC_ONLY, 0));
        stale[p].push_back(t);
      end
    wait_cycles(3);
    fork
      traffic(8'hFC, 40, -1, 8);
    join_none

    // the traffic manager offers descriptors while the link is down; none may land
    @(negedge clk_core);
    rst_core_n = 0;
    wait_cycles(2);
    tm_force[2] = 1;
    for (int i = 0; i < 4; i++) begin
      int t;
      t = claim_tag(2);
      void'(send_packet(2, 7'(t), random_descriptor(7'(t), -1), 0, DESC_ONLY, 0));
      dropped.push_back(t);
    end
    wait_cycles(8);
    tm_force[2] = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 2; i++)
        void'(packet(p, -1));
    @(negedge clk_core);
    rst_core_n = 1;

    // an access in the first cycle after the reset ends
    cfg_read(16'h0000);
    for (int p = 2; p < PORTS; p++)
      for (int i = 0; i < stale[p].size(); i++) begin
        tag_taken[p][stale[p][i]] = 1;
        void'(send_packet(p, 7'(stale[p][i]), 0, random_region(), REGION_ONLY, 0));
      end
    foreach (dropped[i]) begin
      tag_taken[2][dropped[i]] = 1;
      void'(send_packet(2, 7'(dropped[i]), 0, random_region(), REGION_ONLY, 0));
    end
    cfg_read(16'h0001);
    cfg_read(16'h0A10);
    cfg_read(16'h0B33);
    cfg_read(16'h0010);
    wait_links();
    for (int p = 0; p < PORTS; p++)
      if (!tm_saw_down[p])
        fail($sformatf("port %0d: tm_link_up never fell during the core reset", p));
    first_descriptors();

    // line rate on every port once the MAC has resent its credits
    for (int p = 0; p < PORTS; p++)
      mac_drain[p] = 4;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 3; i++) begin
        int t;
        t = claim_tag(p);
        void'(send_packet(p, 7'(t), random_descriptor(7'(t), -1), random_region(), REGION_ONLY, 0));
        missed[p].push_back(t);
      end
    fork
      traffic(8'hFF, 1400, -1, 64);
      begin
        wait_cycles(200);
        measure(1000, "after the core reset", rate);
        if (rate < 950)
          fail($sformatf("%0.1f regions per 1,000 cycles after the core reset, line rate expected", rate));
      end
    join

    // a tag that missed after the reset takes a new descriptor once its missed bit has expired
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < missed[p].size(); i++) begin
        reuse_wait(p, missed[p][i]);
        void'(send_packet(p, 7'(missed[p][i]), random_descriptor(7'(missed[p][i]), -1), random_region(),
                          DESC_FIRST, 0));
      end
    drain();
    telemetry_read(pre_queue, 0, word);
    audit(8'hFF, 6);
    drops_at_link_fall();
    for (int phase = 0; phase < 4; phase++)
      drops_by_edge(phase);
    register_across_core_reset();
    $display("%0d MAC credits sent while mac_link_up was low", mac_void_sent);
    if (mac_void_sent == 0)
      fail("the MAC model sent no credit while mac_link_up was low");
  endtask

  // a link fall with every traffic manager sending, review finding R35
  // The pin shows the link a cycle after the partition, so the partition samples the last two descriptors with its
  // own link already low and counts both. None of the others lands.
  task automatic drops_at_link_fall();
    int tags[PORTS][$];
    bit [31:0] count_before[PORTS];
    bit [31:0] count_after;
    for (int p = 0; p < PORTS; p++) begin
      cfg_read_check(16'h0802 + 16'(256 * p), count_before[p]);
      tm_launched_after_reset[p] = 0;
      tm_counted_at_fall[p] = 0;
    end

    @(negedge clk_core);
    rst_core_n = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 8; i++) begin
        int t;
        t = claim_tag(p);
        void'(send_packet(p, 7'(t), random_descriptor(7'(t), -1), 0, DESC_ONLY, 0));
        tags[p].push_back(t);
      end
    while (tm_link_up != 0)
      @(posedge clk_tm);
    @(posedge clk_tm);

    // rule TM2: what was not presented before the fall is discarded
    for (int p = 0; p < PORTS; p++)
      tm_queue[p].delete();
    wait_cycles(4);
    @(negedge clk_core);
    rst_core_n = 1;
    wait_links();

    for (int p = 0; p < PORTS; p++) begin
      cfg_read_check(16'h0802 + 16'(256 * p), count_after);
      $display("port %0d: %0d descriptors launched in the core reset, %0d at the fall, DESC_DROPPED %0d to %0d", p,
               tm_launched_after_reset[p], tm_counted_at_fall[p], count_before[p], count_after);
      if (tm_counted_at_fall[p] != 2)
        fail($sformatf("port %0d: %0d descriptors launched at the two edges before the link fell, two expected", p,
                       tm_counted_at_fall[p]));
      if (16'(count_after - count_before[p]) != 2)
        fail($sformatf("port %0d: DESC_DROPPED rose by %0d across the link fall, two were sampled with the link low",
                       p, 16'(count_after - count_before[p])));
      foreach (tags[p][i])
        void'(send_packet(p, 7'(tags[p][i]), 0, random_region(), REGION_ONLY, 0));
    end
    drain();
  endtask

  // one descriptor per port at consecutive clk_tm edges across a link fall, review finding R37
  // With F the edge at which the pin's tm_link_up falls, a descriptor sampled at F or F+1 is counted and one sampled
  // from F-3 to F-1 is not. The core reset drops the FIFO's entries, so none reaches the scoreboard.
  task automatic drops_by_edge(int phase);
    int tags[PORTS];
    bit [31:0] count_before[PORTS];
    bit [31:0] count_after;
    bit [4:0] offsets_seen;
    longint first;
    for (int p = 0; p < PORTS; p++) begin
      cfg_read_check(16'h0802 + 16'(256 * p), count_before[p]);
      tm_last_launch[p] = -1;
      tm_fall_edge[p] = -1;
    end

    @(negedge clk_tm);
    first = tm_edge + 2;
    for (int p = 0; p < PORTS; p++) begin
      tags[p] = claim_tag(p);
      tm_only_at[p] = first + p;
      void'(send_packet(p, 7'(tags[p]), random_descriptor(7'(tags[p]), -1), 0, DESC_ONLY, 0));
    end
    #(2.2 + 0.25 * phase);
    rst_core_n = 0;
    while (tm_link_up != 0)
      @(posedge clk_tm);
    @(posedge clk_tm);
    @(negedge clk_tm);

    // rule TM2: what was not presented before the fall is discarded
    for (int p = 0; p < PORTS; p++) begin
      tm_queue[p].delete();
      tm_only_at[p] = -1;
    end
    wait_cycles(4);
    @(negedge clk_core);
    rst_core_n = 1;
    wait_links();

    offsets_seen = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint offset;
      int expected;
      cfg_read_check(16'h0802 + 16'(256 * p), count_after);
      void'(send_packet(p, 7'(tags[p]), 0, random_region(), REGION_ONLY, 0));
      if (tm_last_launch[p] < 0) begin
        if (16'(count_after - count_before[p]) != 0)
          fail($sformatf("port %0d: DESC_DROPPED rose by %0d across the link fall with no descriptor sent", p,
                         16'(count_after - count_before[p])));
        continue;
      end
      // launched at edge k and sampled at k+1, and the fall is seen at F+1
      offset = tm_last_launch[p] + 2 - tm_fall_edge[p];
      expected = (offset >= 0) ? 1 : 0;
      $display("port %0d: descriptor sampled at F%s%0d, DESC_DROPPED %0d to %0d", p, (offset < 0) ? "-" : "+",
               (offset < 0) ? -offset : offset, count_before[p], count_after);
      if (offset >= -3 && offset <= 1)
        offsets_seen[offset + 3] = 1;
      if (16'(count_after - count_before[p]) != expected)
        fail($sformatf("port %0d: descriptor sampled at F%s%0d, DESC_DROPPED rose by %0d, %0d expected", p,
                       (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, 16'(count_after - count_before[p]),
                       expected));
    end
    if (offsets_seen != 5'b11111)
      fail($sformatf("link fall at phase %0d: samples at F-3 to F+1 covered only as %05b", phase, offsets_seen));
    drain();
  endtask

  // register accesses meeting a core reset, review finding R21

  task automatic long_core_reset_at_once();
    @(negedge clk_core);
    rst_core_n = 0;
    wait_cycles(50);
    @(negedge clk_core);
    rst_core_n = 1;
  endtask

  task automatic register_across_core_reset();
    bit [31:0] value;
    bit [31:0] first;
    bit [31:0] second;
    int replays;
    first = $urandom & 32'h7FFF_FFFF;
    second = $urandom & 32'h7FFF_FFFF;
    replays = cfg_replays;

    // acknowledged just before the reset, so not performed again
    fork
      cfg_write_register(16'h0C12, first);
      begin
        @(posedge cfg_ack);
        long_core_reset_at_once();
      end
    join
    wait_links();
    cfg_read_check(16'h0C12, value);
    if (value != 32'hFFFF_FFFF)
      fail($sformatf("write acknowledged before the core reset was performed again: %08h", value));

    // cut off before its acknowledge, so performed again after the reset
    fork
      cfg_write_register(16'h0C13, second);
      begin
        @(posedge cfg_req);
        @(posedge clk_cfg);
        wait_cycles(4);
        long_core_reset_at_once();
      end
    join
    wait_links();
    cfg_read_check(16'h0C13, value);
    if (value != second)
      fail($sformatf("write cut off by the core reset reads %08h after it, %08h written", value, second));
    if (cfg_replays != replays + 1)
      fail($sformatf("%0d accesses were acknowledged after the core reset, one was cut off", cfg_replays - replays));

    // a read cut off the same way returns the state after the reset
    cfg_write_register(16'h0C14, first);
    fork
      cfg_read_check(16'h0C14, value);
      begin
        @(posedge cfg_req);
        @(posedge clk_cfg);
        wait_cycles(3);
        long_core_reset_at_once();
      end
    join
    if (value != 32'hFFFF_FFFF)
      fail($sformatf("read cut off by the core reset returned %08h, the reset value is FFFFFFFF", value));
    wait_links();
  endtask

  // tm reset alone: review findings R5 and R12

  task automatic test_reset_tm();
    int consumed[PORTS][$];
    int lost[PORTS][$];
    int landed[PORTS][$];
    drop_count_across_tm_reset();
    for (int i = 0; i < 10; i++)
      void'(packet(0, -1));
    for (int i = 0; i < 26; i++)
      void'(packet(1, -1));
    fork
      traffic(8'hFC, 600, -1, 32);
    join
    wait_parser_idle();
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < TAGS; t++)
        if (tag_free[p][t] > 0 && !tag_taken[p][t] && consumed[p].size() < 4) begin
          consumed[p].push_back(t);
          tag_taken[p][t] = 1;
        end
      for (int i = 0; i < 3; i++) begin
        int t;
        t = claim_tag(p);
        void'(send_packet(p, 7'(t), random_descriptor(7'(t), -1), 0, DESC_ONLY, 0));
        landed[p].push_back(t);
      end
    end
    wait_tm_idle();
    wait_cycles(LAND_CYCLES + 4);
    fork
      traffic(8'hFF, 60, -1, 12);
    join_none
    wait_cycles(30);

    // reset in mid-traffic, with descriptors offered while it is asserted
    @(negedge clk_tm);
    rst_tm_n = 0;
    model.reset_tm(cycle);
    for (int p = 0; p < PORTS; p++) begin
      tm_force[p] = 1;
      for (int i = 0; i < 2; i++) begin
        int t;
        t = claim_tag(p);
        void'(send_packet(p, 7'(t), random_descriptor(7'(t), -1), 0, DESC_ONLY, 0));
        lost[p].push_back(t);
      end
    end
    repeat (8) @(negedge clk_tm);
    for (int p = 0; p < PORTS; p++) begin
      tm_force[p] = 0;
      for (int i = 0; i < 2; i++)
        void'(packet(p, -1));
    end
    rst_tm_n = 1;
    wait_links();
    first_descriptors();

    // descriptors read before the reset still hit; nothing read twice, nothing offered in reset
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < landed[p].size(); i++) begin
        tag_taken[p][landed[p][i]] = 1;
        void'(send_packet(p, 7'(landed[p][i]), 0, random_region(), REGION_ONLY, 0));
      end
      for (int i = 0; i < lost[p].size(); i++) begin
        tag_taken[p][lost[p][i]] = 1;
        void'(send_packet(p, 7'(lost[p][i]), 0, random_region(), REGION_ONLY, 0));
      end
    end
    fork
      traffic(8'hFF, 500, -1, 32);
    join
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < consumed[p].size(); i++) begin
        tag_taken[p][consumed[p][i]] = 0;
        reuse_wait(p, consumed[p][i]);
        void'(send_packet(p, 7'(consumed[p][i]), 0, random_region(), REGION_ONLY, 0));
      end
      for (int i = 0; i < lost[p].size(); i++) begin
        reuse_wait(p, lost[p][i]);
        void'(send_packet(p, 7'(lost[p][i]), random_descriptor(7'(lost[p][i]), -1), random_region(), DESC_FIRST,
                          0));
      end
    end
    drain();
    audit(8'hFF, 6);
  endtask

  // DESC_DROPPED with many bits set when a tm reset clears it, review finding R25

  task automatic drop_count_across_tm_reset();
    bit [31:0] kept;
    bit [31:0] value;
    bit done;
    longint requested;
    longint acknowledged;
    int offered;

    // drops while a core reset holds the link down; the count survives the core reset
    @(negedge clk_core);
    rst_core_n = 0;
    tm_force[3] = 1;
    offered = 0;
    repeat (300) begin
      tm_item_t item;
      item.descriptor = random_descriptor(7'(offered), -1);
      item.serial = serial_next++;
      item.after_region = -1;
      item.delay = 0;
      tm_queue[3].push_back(item);
      offered++;
    end
    while (tm_queue[3].size() > 0)
      @(posedge clk_tm);
    tm_force[3] = 0;
    @(negedge clk_core);
    rst_core_n = 1;
    wait_links();
    cfg_read_check(16'h0B02, kept);
    $display("port 3 DESC_DROPPED %0d after %0d descriptors offered with the link down", kept, offered);
    if (kept < offered - 4 || kept > offered)
      fail($sformatf("port 3 DESC_DROPPED reads %0d after %0d descriptors offered with the link down", kept, offered));

    // a read racing the tm reset returns the old count or zero, never a mix
    fork
      cfg_access(0, 16'h0B02, 0, value, done, requested, acknowledged);
      begin
        @(posedge cfg_req);
        @(posedge clk_cfg);
        #(1.5);
        @(negedge clk_tm);
        rst_tm_n = 0;
        model.reset_tm(cycle);
        repeat (3) @(negedge clk_tm);
        rst_tm_n = 1;
      end
    join
    if (value != kept && value != 0)
      fail($sformatf("port 3 DESC_DROPPED read across the tm reset returned %08h, the count was %08h", value, kept));
    wait_links();
    cfg_read(16'h0B02);
  endtask

  // cfg reset alone: review findings R8, R15 and R20

  task automatic test_reset_cfg();
    int q;
    bit [63:0] word;
    bit [31:0] value;
    bit [31:0] shadow;
    int other;
    q = $urandom_range(0, QUEUES - 1);
    other = (q + 8 * $urandom_range(1, 100)) % QUEUES;
    fork
      begin
        int p;
        int count;
        p = 0;
        count = 0;
        while (count < 2600) begin
          @(posedge clk_core);
          while (parser_queue.size() < 96) begin
            if (packet(p, (count % 4 == 3) ? other : q) < 0)
              break;
            p = (p + 1) % PORTS;
            count++;
          end
        end
      end
      begin
        wait_cycles(200);

        // a read and clear waiting for its slot when the reset arrives, then a write at once to a shadow
        // map register, which no region reads
        fork
          telemetry_read(q, 1, word);
          begin
            @(posedge cfg_req);
            repeat (3) @(posedge clk_cfg);
            @(negedge clk_cfg);
            rst_cfg_n = 0;
            repeat (3) @(negedge clk_cfg);
            rst_cfg_n = 1;
          end
        join
        shadow = $urandom;
        cfg_write_register(16'h0B30, shadow);
        cfg_read_check(16'h0B30, value);
        if (value != shadow)
          fail($sformatf("write after the cfg reset did not land: %08h read, %08h written", value, shadow));
        telemetry_read(q, 1, word);

        // a reset shorter than one clk_cfg period, and a read of ID at once
        fork
          telemetry_read(q, 1, word);
          begin
            @(posedge cfg_req);
            repeat (2) @(posedge clk_cfg);
            #3.0;
            rst_cfg_n = 0;
            #2.0;
            rst_cfg_n = 1;
          end
        join
        cfg_read(16'h0000);
        telemetry_read(q, 1, word);

        // a read and clear cut by the reset, then at once a plain read of another queue, which the old access
        // must not clear with the new address
        fork
          telemetry_read(q, 1, word);
          begin
            @(posedge cfg_req);
            repeat (3) @(posedge clk_cfg);
            @(negedge clk_cfg);
            rst_cfg_n = 0;
            repeat (2) @(negedge clk_cfg);
            rst_cfg_n = 1;
          end
        join
        telemetry_read(other, 0, word);
        wait_cycles(300);
        telemetry_read(other, 0, word);
        if (word == 0)
          fail($sformatf("queue %0d reads zero, its updates were cleared", other));

        // a reset while idle, and an access in the first cycle after it
        @(negedge clk_cfg);
        rst_cfg_n = 0;
        repeat (2) @(negedge clk_cfg);
        rst_cfg_n = 1;
        cfg_read(16'h0001);
        cfg_read_check(16'h0B30, value);
      end
    join
    drain();
    telemetry_read(q, 1, word);
    audit(8'hFF, 4);
  endtask

  // foreign reset timing, review finding R13: each reset at many phases of the other clocks

  task automatic test_reset_phase();
    real offsets[6] = '{0.05, 0.25, 0.5, 0.74, 0.95, 0.33};
    for (int step = 0; step < 8; step++) begin
      int probe[PORTS];
      fork
        traffic(8'hFF, 150, -1, 16);
      join
      for (int p = 0; p < PORTS; p++) begin
        probe[p] = claim_tag(p);
        void'(send_packet(p, 7'(probe[p]), random_descriptor(7'(probe[p]), -1), 0, DESC_ONLY, 0));
      end
      wait_cycles(step * 3);
      @(posedge clk_core);
      #(offsets[step % 6]);
      case (step)
        0, 1, 2: begin
          rst_tm_n = 0;
          model.reset_tm(cycle);
          #(tm_period * (1 + step));
          rst_tm_n = 1;
        end
        3: begin
          rst_core_n = 0;
          #(core_period * 1.2);
          rst_core_n = 1;
        end
        4: begin
          rst_tm_n = 0;
          model.reset_tm(cycle);
          #(3.3);
          rst_core_n = 0;
          #(4.1);
          rst_tm_n = 1;
          #(2.2);
          rst_core_n = 1;
        end
        5: begin
          rst_core_n = 0;
          #(2.6);
          rst_tm_n = 0;
          model.reset_tm(cycle);
          #(5.5);
          rst_core_n = 1;
          #(1.7);
          rst_tm_n = 1;
        end
        6: begin
          rst_core_n = 0;
          #(6.0);
          rst_core_n = 1;
          wait_cycles(40);
          rst_tm_n = 0;
          model.reset_tm(cycle);
          #(tm_period * 0.6);
          rst_tm_n = 1;
        end
        default: begin
          rst_tm_n = 0;
          model.reset_tm(cycle);
          #(tm_period * 2.5);
          rst_tm_n = 1;
          while (tm_link_up != 8'hFF)
            @(posedge clk_tm);
          #(0.2);
          rst_core_n = 0;
          #(3.0);
          rst_core_n = 1;
        end
      endcase
      wait_links();
      for (int p = 0; p < PORTS; p++) begin
        tag_taken[p][probe[p]] = 1;
        void'(send_packet(p, 7'(probe[p]), 0, random_region(), REGION_ONLY, 0));
      end
    end
    fork
      traffic(8'hFF, 300, -1, 32);
    join
    drain();
    audit(8'hFF, 4);
  endtask

  // descriptor link restarts, from the counterexamples of the link model

  task automatic send_probes(output int probe[PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      probe[p] = claim_tag(p);
      void'(send_packet(p, 7'(probe[p]), random_descriptor(7'(probe[p]), -1), 0, DESC_ONLY, 0));
    end
  endtask

  task automatic check_probes(input int probe[PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      tag_taken[p][probe[p]] = 1;
      void'(send_packet(p, 7'(probe[p]), 0, random_region(), REGION_ONLY, 0));
    end
  endtask

  task automatic queue_packets();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 2; i++)
        void'(packet(p, -1));
  endtask

  task automatic test_link_restart();
    int probe[PORTS];
    int held;
    int discarded;
    int serial;
    bit [31:0] value;

    // C1: a second core reset at growing depths into the restart after a first one, the last just after
    // tm_link_up rises; descriptors in flight at either reset never land
    for (int step = 0; step < 6; step++) begin
      fork
        traffic(8'hFF, 80, -1, 16);
      join
      send_probes(probe);
      wait_cycles(2);
      core_reset(3);
      if (step < 5)
        wait_cycles(2 + 3 * step);
      else begin
        while (tm_link_up != 8'hFF)
          @(posedge clk_tm);
        @(posedge clk_tm);
      end
      @(negedge clk_core);
      rst_core_n = 0;
      $display("restart %0d: second core reset at cycle %0d, probe tags %0d to %0d", step, cycle, probe[0], probe[7]);
      while (tm_link_up != 0)
        @(posedge clk_tm);
      queue_packets();
      repeat (2 + step % 2) @(negedge clk_core);
      rst_core_n = 1;
      wait_links();
      first_descriptors();
      check_probes(probe);
    end
    drain();
    audit(8'hFF, 0);

    // the shortest core reset as tm_link_up rises, with one descriptor of each port sent at the rise; a read side
    // still in READY must restart the link, so that none of them lands after the reset
    for (int step = 0; step < 8; step++) begin
      core_reset(3);
      queue_packets();
      while (tm_link_up != 8'hFF)
        @(posedge clk_tm);
      #(0.13 * step);
      rst_core_n = 0;
      repeat (2) @(posedge clk_core);
      #(0.1);
      rst_core_n = 1;
      wait_links();
    end
    drain();

    // The pin shows tm_link_up a clk_tm cycle after the partition, when the read side has already left READY, so
    // the shortest core reset is also landed at each clk_core cycle of a restart.
    for (int step = 0; step < 12; step++) begin
      core_reset(3);
      queue_packets();
      repeat (step) @(negedge clk_core);
      #(0.13 * (step % 4));
      rst_core_n = 0;
      repeat (2) @(posedge clk_core);
      #(0.1);
      rst_core_n = 1;
      wait_links();
    end
    drain();

    // C2: a region of port 2 misses while a tm reset restarts the link, and a core reset comes during the
    // restart; its descriptor, still held by the traffic manager, must not land for a later packet
    discarded = tm_discarded;
    held = claim_tag(2);
    @(negedge clk_tm);
    rst_tm_n = 0;
    model.reset_tm(cycle);
    serial = send_packet(2, 7'(held), random_descriptor(7'(held), 200), random_region(), REGION_FIRST, 6);
    repeat (3) @(negedge clk_tm);
    rst_tm_n = 1;
    while (!accepted_at.exists(serial))
      @(posedge clk_core);
    wait_cycles(4);
    if (tm_link_up[2])
      fail("port 2: tm_link_up already high again, the core reset should fall inside the restart");
    core_reset(3);
    wait_links();
    if (tm_discarded != discarded + 1)
      fail($sformatf("port 2: the traffic manager dropped %0d held descriptors, one was held", tm_discarded - discarded));
    reuse_wait(2, held);
    void'(send_packet(2, 7'(held), random_descriptor(7'(held), 201), random_region(), REGION_FIRST, 12));
    wait_parser_idle();
    wait_tm_idle();
    reuse_wait(2, held);
    void'(send_packet(2, 7'(held), random_descriptor(7'(held), 202), random_region(), DESC_FIRST, 0));
    drain();

    // C3: tm_link_up low for the shortest time, by the shortest legal reset of either side at several
    // phases, with every traffic manager holding all its credits as the link falls
    for (int step = 0; step < 8; step++) begin
      send_probes(probe);
      wait_tm_idle();
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++)
        tm_hold[p] = 1;
      queue_packets();
      @(posedge clk_core);
      #(0.13 * step);
      fork
        if (step % 2 == 0) begin
          rst_tm_n = 0;
          model.reset_tm(cycle);
          repeat (2) @(posedge clk_tm);
          #(0.1);
          rst_tm_n = 1;
        end else begin
          rst_core_n = 0;
          repeat (2) @(posedge clk_core);
          #(0.1);
          rst_core_n = 1;
        end
        begin
          while (tm_link_up != 0)
            @(posedge clk_tm);
          for (int p = 0; p < PORTS; p++)
            tm_hold[p] = 0;
        end
      join
      wait_links();
      first_descriptors();
      check_probes(probe);
      fork
        traffic(8'hFF, 60, -1, 16);
      join
    end
    $display("shortest time tm_link_up was low: %0d clk_tm edges", tm_shortest_down);

    // C4: a descriptor of port 5 held across a tm reset and sent after the link returns, by a traffic manager
    // that breaks its rule; the tm reset cleared the missed state, so it is written as valid and the next
    // region on the tag takes it
    tm_keep_late[5] = 1;
    held = claim_tag(5);
    serial = send_packet(5, 7'(held), random_descriptor(7'(held), 210), random_region(), REGION_FIRST, 24);
    while (!accepted_at.exists(serial))
      @(posedge clk_core);
    wait_cycles(3);
    @(negedge clk_tm);
    rst_tm_n = 0;
    model.reset_tm(cycle);
    repeat (2) @(negedge clk_tm);
    rst_tm_n = 1;
    wait_tm_idle();
    tm_keep_late[5] = 0;
    $display("port 5 tag %0d: region accepted at cycle %0d, its descriptor sent at cycle %0d after the link returned",
             held, accepted_at[serial], sent_at[serial - 1]);
    reuse_wait(5, held);
    void'(send_packet(5, 7'(held), 0, random_region(), REGION_ONLY, 0));
    drain();
    cfg_read_check(16'h0D00, value);
    if (value[1])
      fail("port 5 STATUS: overwrite error after a held descriptor landed on a tag that was not valid");
    audit(8'hFF, 4);
  endtask

  // register map, reset values and marking at the thresholds

  task automatic test_registers();
    bit [15:0] unmapped[9] = '{16'h0002, 16'h000F, 16'h0018, 16'h07FF, 16'h2000, 16'hFFFF, 16'h0805, 16'h0840,
                               16'h0FFF};
    bit [15:0] read_only[8] = '{16'h0000, 16'h0001, 16'h0013, 16'h0A00, 16'h0A02, 16'h0A03, 16'h0A04, 16'h0A33};
    bit [31:0] value;
    bit [63:0] word;
    map_t map;
    descriptor_t d;
    int t;

    // reset values
    cfg_read(16'h0000);
    cfg_read(16'h0001);
    for (int p = 0; p < PORTS; p++)
      cfg_read(16'h0010 + 16'(p));
    foreach (unmapped[i])
      cfg_read(unmapped[i]);
    for (int p = 0; p < PORTS; p += 7)
      for (int a = 0; a < 8'h35; a++)
        if (a <= 4 || a == 8'h10 || a == 8'h1F || a == 8'h20 || a == 8'h2F || (a >= 8'h30 && a != 8'h32))
          cfg_read(16'h0800 + 16'(256 * p + a));

    // writes to read-only and telemetry addresses are ignored
    foreach (read_only[i]) begin
      cfg_write_register(read_only[i], 32'hFFFF_FFFF);
      cfg_read(read_only[i]);
    end
    cfg_write_register(16'h1000 + 16'(2 * 17), 32'hFFFF_FFFF);
    telemetry_read(17, 0, word);

    // every threshold of port 0 at reset
    for (int i = 0; i < 16; i++) begin
      cfg_read(16'h0810 + 16'(i));
      cfg_read(16'h0820 + 16'(i));
    end

    // Every threshold of every port is written with a value of its own, profile by profile, and all are read back
    // after the last write. csr_addr and csr_wdata are broadcast, so a write or a read that also lands in another
    // port's copy leaves a value that the read-back finds.
    for (int i = 0; i < 16; i++)
      for (int p = 0; p < PORTS; p++) begin
        cfg_write_register(16'h0810 + 16'(256 * p + i), 32'h9E37_79B9 * (16 * p + i + 1));
        cfg_write_register(16'h0820 + 16'(256 * p + i), 32'h0001_3579 * (16 * p + i + 1));
      end
    for (int i = 0; i < 16; i++)
      for (int p = 0; p < PORTS; p++) begin
        cfg_read(16'h0810 + 16'(256 * p + i));
        cfg_read(16'h0820 + 16'(256 * p + i));
      end

    // thresholds keep their widths
    cfg_write_register(16'h0913, 32'hDEAD_BEEF);
    cfg_write_register(16'h0923, 32'hFFFF_FFFF);
    cfg_read(16'h0913);
    cfg_read(16'h0923);

    // the shadow map acts only when committed
    map = random_map(7);
    cfg_write_register(16'h0C30, map[31:0]);
    cfg_write_register(16'h0C31, {16'hFFFF, map[47:32]});
    cfg_read(16'h0C30);
    cfg_read(16'h0C31);
    cfg_read(16'h0C33);
    cfg_read(16'h0C34);
    cfg_write_register(16'h0C32, 0);
    cfg_read(16'h0C33);
    cfg_read(16'h0C34);

    // marks at, above and beyond both thresholds of profile 3 on port 1, sojourn wrapping and saturating
    map = IDENTITY_MAP;
    map[3:0] = 4'd13;
    map[7:4] = 4'd12;
    map[11:8] = 4'd14;
    program_map(1, map);
    cfg_write_register(16'h0913, 32'd5000);
    cfg_write_register(16'h0923, 32'd70000);
    for (int i = 0; i < 8; i++) begin
      bit [31:0] sojourn;
      bit [19:0] occupancy;
      sojourn = (i == 1 || i == 4) ? 5001 : (i == 5) ? 32'hFFFF_FFF0 : (i == 6) ? 32'h0010_0000 : 5000;
      occupancy = (i == 2) ? 70001 : (i == 3) ? 20'hF_FFFF : 70000;
      t = claim_tag(1);
      d = make_descriptor(7'(t), 10'd300, 14'(i), 32'hFFFF_F000 + i, 32'hFFFF_F000 + i + sojourn, occupancy, 4'd3,
                          9'd0);
      void'(send_packet(1, 7'(t), d, random_region(), DESC_FIRST, 0));
    end
    drain();
    telemetry_read(300, 0, word);
    $display("queue 300: %0d marks of 8 regions, sojourn watermark %05h", word[63:40], word[39:20]);
    telemetry_read(301, 0, word);
    audit(8'h93, 4);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "single": test_single();
      "single_port": test_single_port();
      "link_restart": test_link_restart();
      "crossbar": test_crossbar();
      "telemetry_clear": test_telemetry_clear();
      "late_descriptor": test_late_descriptor();
      "reset_core": test_reset_core();
      "reset_tm": test_reset_tm();
      "reset_cfg": test_reset_cfg();
      "reset_phase": test_reset_phase();
      "registers": test_registers();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask
