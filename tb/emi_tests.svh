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
    audit(8'h3C | 8'h20, 6);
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
    int late[4];
    int lost[4];
    int again[4];
    int racing[4];
    int late_serial[4];
    int over;
    bit [31:0] value;
    descriptor_t d;
    fork
      traffic(8'hF0, 900, -1, 24);
    join_none

    // region ahead of its descriptor, region with none, descriptor racing its region
    for (int p = 0; p < 4; p++) begin
      late[p] = claim_tag(p);
      lost[p] = claim_tag(p);
      again[p] = claim_tag(p);
      racing[p] = claim_tag(p);
      late_serial[p] = send_packet(p, 7'(late[p]), random_descriptor(7'(late[p]), 100 + p), random_region(),
                                   REGION_FIRST, 20 + 50 * p);
      void'(send_packet(p, 7'(lost[p]), random_descriptor(7'(lost[p]), 110 + p), random_region(), REGION_ONLY, 0));
      void'(send_packet(p, 7'(again[p]), random_descriptor(7'(again[p]), 120 + p), random_region(), REGION_FIRST,
                        200));
      void'(send_packet(p, 7'(racing[p]), random_descriptor(7'(racing[p]), 1000 + p), random_region(), DESC_FIRST,
                        -LAND_CYCLES + 6 * p));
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
    wait_cycles(300);
    for (int p = 0; p < 4; p++)
      $display("port %0d tag %0d: region accepted at cycle %0d and missed, its descriptor sent at cycle %0d", p,
               late[p], accepted_at[late_serial[p]], sent_at[late_serial[p] - 1]);
    cfg_read(16'h0900);

    // reuse after the interface's 512 cycles: descriptor first, then region first
    for (int p = 0; p < 4; p++) begin
      reuse_wait(p, late[p]);
      void'(send_packet(p, 7'(late[p]), random_descriptor(7'(late[p]), 140 + p), random_region(), DESC_FIRST, 0));
      reuse_wait(p, lost[p]);
      void'(send_packet(p, 7'(lost[p]), random_descriptor(7'(lost[p]), 150 + p), random_region(), DESC_FIRST, 0));
      reuse_wait(p, again[p]);
      void'(send_packet(p, 7'(again[p]), random_descriptor(7'(again[p]), 160 + p), random_region(), REGION_FIRST,
                        30));
    end
    drain();

    // the overwrite error is sticky until written
    cfg_read_check(16'h0900, value);
    if (!value[1])
      fail("port 1 STATUS: the overwrite error is not set after a descriptor replaced a valid one");
    cfg_write_register(16'h0901, 32'h1);
    cfg_read(16'h0900);
    audit(8'h0F, 12);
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
  endtask

  // tm reset alone: review findings R5 and R12

  task automatic test_reset_tm();
    int consumed[PORTS][$];
    int lost[PORTS][$];
    int landed[PORTS][$];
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

  // cfg reset alone: review findings R8 and R15

  task automatic test_reset_cfg();
    int q;
    bit [63:0] word;
    bit [31:0] value;
    bit [31:0] shadow;
    q = $urandom_range(0, QUEUES - 1);
    fork
      begin
        int p;
        int count;
        p = 0;
        count = 0;
        while (count < 2600) begin
          @(posedge clk_core);
          while (parser_queue.size() < 96) begin
            if (packet(p, q) < 0)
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
