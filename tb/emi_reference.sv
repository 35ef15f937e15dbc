package emi_reference_pkg;

  localparam int PORTS = 8;
  localparam int TAGS = 128;
  localparam int QUEUES = 1024;

  // Cycles from the clk_tm edge at which the traffic manager drives a descriptor to its scoreboard write. The
  // pin samples it up to two clk_core edges later and the interface allows eight more. The lower bound is the
  // pin register, the entry write and the two pointer synchronizer edges.
  localparam longint LAND_MIN = 4;
  localparam longint LAND_CYCLES = 10;

  // a descriptor landing this many cycles after its region's read is surely late, and from LATE_NEVER on never
  localparam longint LATE_SURE = 33;
  localparam longint LATE_NEVER = 65;

  // the region reads its tag two edges after the handshake at the earliest and six before it leaves at the latest
  localparam longint READ_AFTER_ACCEPT = 2;
  localparam longint READ_BEFORE_OUT = 6;
  localparam longint NEVER = -(64'sd1 << 60);

  localparam bit [31:0] ID_VALUE = 32'h454D_4901;
  localparam bit [47:0] IDENTITY_MAP = 48'hBA98_7654_3210;

  typedef bit [127:0] descriptor_t;
  typedef bit [47:0] map_t;

  // descriptor fields

  function automatic descriptor_t make_descriptor(bit [6:0] tag, bit [9:0] queue, bit [13:0] length,
                                                  bit [31:0] enqueue_time, bit [31:0] dequeue_time,
                                                  bit [19:0] occupancy, bit [3:0] profile, bit [8:0] reserved);
    descriptor_t d;
    d[6:0] = tag;
    d[16:7] = queue;
    d[30:17] = length;
    d[62:31] = enqueue_time;
    d[94:63] = dequeue_time;
    d[114:95] = occupancy;
    d[118:115] = profile;
    d[127:119] = reserved;
    return d;
  endfunction

  function automatic bit [6:0] tag_of(descriptor_t d);
    return d[6:0];
  endfunction

  function automatic bit [9:0] queue_of(descriptor_t d);
    return d[16:7];
  endfunction

  function automatic bit [13:0] length_of(descriptor_t d);
    return d[30:17];
  endfunction

  function automatic bit [31:0] sojourn_of(descriptor_t d);
    return d[94:63] - d[62:31];
  endfunction

  function automatic bit [19:0] occupancy_of(descriptor_t d);
    return d[114:95];
  endfunction

  function automatic bit [3:0] profile_of(descriptor_t d);
    return d[118:115];
  endfunction

  function automatic bit [19:0] saturate20(bit [31:0] value);
    return (value > 32'h000F_FFFF) ? 20'hF_FFFF : value[19:0];
  endfunction

  function automatic bit [31:0] container_of(bit [383:0] data, int index);
    return data[32*index +: 32];
  endfunction

  function automatic bit [3:0] map_entry(map_t map, int index);
    return map[4*index +: 4];
  endfunction

  typedef struct {
    descriptor_t descriptor;
    longint cycle;
  } pending_t;

  typedef struct {
    bit [19:0] occupancy;
    bit [19:0] sojourn;
    bit mark;
    longint cycle;
  } update_t;

  typedef enum bit [1:0] {EMPTY, VALID, MAYBE} tag_state_e;

  class expected_region;
    int port;
    bit [6:0] tag;
    bit [383:0] data;
    longint cycle;
    bit may_hit;
    bit may_miss;
    descriptor_t descriptor;
    bit [31:0] sojourn;
    bit mark;
    int first_map;
    int serial;
    bit racing;
    int session;
    int reads;
  endclass

  // a counter whose value is known to lie in [low, high]
  class counter_range;
    longint low;
    longint high;
    bit known;
    int reads;

    function new();
      clear();
    endfunction

    function void clear();
      low = 0;
      high = 0;
      known = 1;
    endfunction

    function void forget();
      low = 0;
      high = 64'sd1 << 40;
      known = 0;
    endfunction

    function void add(int sure, int maybe);
      low += sure;
      high += sure + maybe;
    endfunction

    // one event counted as maybe is now known
    function void resolve(bit happened);
      if (happened)
        low++;
      else
        high--;
    endfunction

    function string check(string name, bit [31:0] value, int width);
      longint span;
      longint seen;
      span = longint'(1) << width;
      seen = value;
      reads++;
      if (!known) begin
        low = seen;
        high = seen;
        known = 1;
        return "";
      end
      if (high - low >= span)
        return "";
      for (longint candidate = low; candidate <= high; candidate++)
        if ((candidate % span) == seen) begin
          low = candidate;
          high = candidate;
          return "";
        end
      return $sformatf("%s reads %0d, expected %0d to %0d", name, seen, low % span, high % span);
    endfunction
  endclass

  class emi_reference;

    // partition registers
    bit [31:0] sojourn_threshold[PORTS][16];
    bit [19:0] occupancy_threshold[PORTS][16];
    map_t map_shadow[PORTS];
    map_t maps[PORTS][$];
    longint map_requested[PORTS][$];
    longint map_acknowledged[PORTS][$];
    int last_map[PORTS];

    // scoreboard
    tag_state_e state[PORTS][TAGS];
    descriptor_t entry[PORTS][TAGS];
    longint missed_cycle[PORTS][TAGS];
    longint missed_latest[PORTS][TAGS];
    int missed_serial[PORTS][TAGS];
    bit missed_maybe[PORTS][TAGS];
    pending_t pending[PORTS][$];
    bit error_low[PORTS];
    bit error_high[PORTS];
    counter_range misses[PORTS];
    counter_range late_dropped[PORTS];
    counter_range desc_dropped[PORTS];

    // regions in flight, per port in order
    expected_region expected[PORTS][$];

    // telemetry
    update_t history[QUEUES][$];
    int cleared_at[QUEUES][$];
    bit tainted[QUEUES];
    bit touched[QUEUES];
    longint marks_sent[QUEUES];
    longint marks_read[QUEUES];

    int hits;
    int regions;
    int flushed;
    int session[PORTS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        misses[p] = new();
        late_dropped[p] = new();
        desc_dropped[p] = new();
      end
      reset_core(0);
    endfunction

    // resets

    function void reset_core(longint cycle);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 16; i++) begin
          sojourn_threshold[p][i] = 32'hFFFF_FFFF;
          occupancy_threshold[p][i] = 20'hF_FFFF;
        end
        map_shadow[p] = IDENTITY_MAP;
        maps[p].delete();
        map_requested[p].delete();
        map_acknowledged[p].delete();
        maps[p].push_back(IDENTITY_MAP);
        map_requested[p].push_back(NEVER);
        map_acknowledged[p].push_back(NEVER);
        last_map[p] = 0;
        for (int t = 0; t < TAGS; t++) begin
          state[p][t] = EMPTY;
          missed_cycle[p][t] = NEVER;
          missed_maybe[p][t] = 0;
        end
        pending[p].delete();
        flushed += expected[p].size();
        expected[p].delete();
        error_low[p] = 0;
        error_high[p] = 0;
        misses[p].clear();
        late_dropped[p].clear();
      end
      for (int q = 0; q < QUEUES; q++) begin
        history[q].delete();
        cleared_at[q].delete();
        cleared_at[q].push_back(0);
        tainted[q] = 0;
        touched[q] = 0;
        marks_sent[q] = 0;
        marks_read[q] = 0;
      end
    endfunction

    // descriptors sent shortly before a tm reset may or may not have been read into the scoreboard
    function void reset_tm(longint cycle);
      for (int p = 0; p < PORTS; p++) begin
        link_lost(p, cycle);
        desc_dropped[p].clear();
        link_down(p);
      end
    endfunction

    function void link_down(int p);
      for (int t = 0; t < TAGS; t++) begin
        missed_cycle[p][t] = NEVER;
        missed_maybe[p][t] = 0;
      end
    endfunction

    // descriptors still in the link when it fell may or may not reach the scoreboard
    function void link_lost(int p, longint cycle);
      session[p]++;
      settle(p, cycle);
      for (int i = 0; i < pending[p].size(); i++) begin
        int t;
        t = tag_of(pending[p][i].descriptor);
        if (state[p][t] != EMPTY)
          error_high[p] = 1;
        state[p][t] = MAYBE;
        entry[p][t] = pending[p][i].descriptor;
      end
      pending[p].delete();
    endfunction

    // descriptor link

    function void descriptor_sent(int p, descriptor_t d, longint cycle);
      pending_t item;
      item.descriptor = d;
      item.cycle = cycle;
      pending[p].push_back(item);
    endfunction

    function void descriptor_dropped(int p, int sure, int maybe);
      desc_dropped[p].add(sure, maybe);
    endfunction

    // sampled after the partition's link fell, so the FIFO drops and counts it
    function void descriptor_refused(int p, descriptor_t d);
      for (int i = pending[p].size() - 1; i >= 0; i--)
        if (pending[p][i].descriptor == d) begin
          pending[p].delete(i);
          desc_dropped[p].add(1, 0);
          return;
        end
    endfunction

    function void settle(int p, longint cycle);
      while (pending[p].size() > 0 && pending[p][0].cycle + LAND_CYCLES <= cycle) begin
        land(p, pending[p][0]);
        void'(pending[p].pop_front());
      end
    endfunction

    function void land(int p, pending_t item);
      int t;
      longint earliest;
      longint latest;
      bit surely;
      bit possibly;
      t = tag_of(item.descriptor);
      latest = item.cycle + LAND_CYCLES - missed_cycle[p][t];
      earliest = item.cycle + LAND_MIN - ((missed_latest[p][t] == NEVER) ? item.cycle + LAND_CYCLES :
                                           missed_latest[p][t]);
      possibly = (missed_cycle[p][t] != NEVER) && (earliest < LATE_NEVER);
      surely = possibly && !missed_maybe[p][t] && (latest <= LATE_SURE);
      missed_cycle[p][t] = NEVER;
      missed_maybe[p][t] = 0;
      if (surely) begin
        late_dropped[p].add(1, 0);
        return;
      end
      if (possibly) begin
        late_dropped[p].add(0, 1);
        if (state[p][t] != EMPTY)
          error_high[p] = 1;
        state[p][t] = MAYBE;
        entry[p][t] = item.descriptor;
        return;
      end
      if (state[p][t] == VALID) begin
        error_low[p] = 1;
        error_high[p] = 1;
      end else if (state[p][t] == MAYBE)
        error_high[p] = 1;
      state[p][t] = VALID;
      entry[p][t] = item.descriptor;
    endfunction

    // regions in

    function bit mark_of(int p, descriptor_t d);
      return (sojourn_of(d) > sojourn_threshold[p][profile_of(d)]) ||
             (occupancy_of(d) > occupancy_threshold[p][profile_of(d)]);
    endfunction

    function void region_accepted(int p, bit [6:0] tag, bit [383:0] data, longint cycle, int serial);
      expected_region region;
      int racing;
      region = new();
      region.port = p;
      region.tag = tag;
      region.data = data;
      region.cycle = cycle;
      region.serial = serial;
      region.session = session[p];
      region.reads = misses[p].reads + late_dropped[p].reads;
      settle(p, cycle);

      racing = -1;
      for (int i = 0; i < pending[p].size(); i++)
        if (tag_of(pending[p][i].descriptor) == tag)
          racing = i;

      if (racing >= 0) begin
        // the descriptor may land before or after the read: a hit, or a miss and a late drop
        region.may_hit = 1;
        region.may_miss = 1;
        region.racing = 1;
        region.descriptor = pending[p][racing].descriptor;
        pending[p].delete(racing);
        misses[p].add(0, 1);
        late_dropped[p].add(0, 1);
        missed_cycle[p][tag] = NEVER;
        missed_maybe[p][tag] = 0;
      end else if (state[p][tag] == VALID) begin
        region.may_hit = 1;
        region.descriptor = entry[p][tag];
      end else if (state[p][tag] == MAYBE) begin
        region.may_hit = 1;
        region.may_miss = 1;
        region.descriptor = entry[p][tag];
        misses[p].add(0, 1);
        missed_cycle[p][tag] = cycle + READ_AFTER_ACCEPT;
        missed_latest[p][tag] = NEVER;
        missed_serial[p][tag] = serial;
        missed_maybe[p][tag] = 1;
      end else begin
        region.may_miss = 1;
        misses[p].add(1, 0);
        missed_cycle[p][tag] = cycle + READ_AFTER_ACCEPT;
        missed_latest[p][tag] = NEVER;
        missed_serial[p][tag] = serial;
        missed_maybe[p][tag] = 0;
      end
      state[p][tag] = EMPTY;

      if (region.may_hit) begin
        int q;
        region.sojourn = sojourn_of(region.descriptor);
        region.mark = mark_of(p, region.descriptor);
        q = queue_of(region.descriptor);
        touched[q] = 1;
        if (region.may_miss)
          tainted[q] = 1;
        else
          telemetry_update(q, occupancy_of(region.descriptor), saturate20(region.sojourn), region.mark, cycle);
      end

      // the region copies the active map once it leaves the skid, which can wait for a reservation; any map
      // committed from before the handshake until five cycles before the region leaves can be its own
      region.first_map = 0;
      for (int j = 0; j < maps[p].size(); j++)
        if (map_acknowledged[p][j] <= cycle)
          region.first_map = j;
      expected[p].push_back(region);
      regions++;
    endfunction

    // regions out

    function bit [31:0] source_value(expected_region region, bit [3:0] source, int index);
      case (source)
        4'd12: return region.sojourn;
        4'd13: return {3'b000, region.mark, profile_of(region.descriptor), queue_of(region.descriptor),
                       length_of(region.descriptor)};
        4'd14: return {12'h000, occupancy_of(region.descriptor)};
        4'd15: return 32'h0;
        default: return container_of(region.data, source);
      endcase
    endfunction

    function string describe(expected_region region, map_t map, bit [383:0] data);
      string text;
      text = "";
      for (int i = 0; i < 12; i++) begin
        bit [3:0] source;
        source = map_entry(map, i);
        if (source != 15 && container_of(data, i) != source_value(region, source, i))
          text = {text, $sformatf(" c%0d(src %0d) seen %08h expected %08h", i, source,
                                  container_of(data, i), source_value(region, source, i))};
      end
      return text;
    endfunction

    // a hit region must match one candidate map; departure-time containers hold one value within the window
    function string region_out(int p, bit [6:0] tag, bit miss, bit [383:0] data, longint cycle, bit [31:0] tod_low,
                               bit [31:0] tod_high, output bit patched, output bit [31:0] departure,
                               output int serial);
      expected_region region;
      map_t candidates[$];
      patched = 0;
      departure = 0;
      serial = -1;
      if (expected[p].size() == 0)
        return $sformatf("port %0d tag %0d: region out with none expected", p, tag);
      region = expected[p].pop_front();
      serial = region.serial;
      if (missed_cycle[p][region.tag] != NEVER && missed_serial[p][region.tag] == serial)
        missed_latest[p][region.tag] = cycle - READ_BEFORE_OUT;
      for (int j = region.first_map; j < maps[p].size(); j++)
        if (map_requested[p][j] <= cycle - 4)
          candidates.push_back(maps[p][j]);
      if (tag != region.tag)
        return $sformatf("port %0d: tag %0d out, expected %0d (regions of a port leave in order)", p, tag, region.tag);

      // a race that missed leaves its descriptor to land on the missed tag, which then counts it as late
      if (region.racing && region.session == session[p] &&
          region.reads == misses[p].reads + late_dropped[p].reads) begin
        misses[p].resolve(miss);
        late_dropped[p].resolve(miss);
      end
      if (miss) begin
        if (!region.may_miss)
          return $sformatf("port %0d tag %0d: miss flag set, descriptor queue %0d expected a hit", p, tag,
                           queue_of(region.descriptor));
        if (data != region.data)
          return $sformatf("port %0d tag %0d: missed region changed:%s", p, tag,
                           describe(region, IDENTITY_MAP, data));
        return "";
      end
      if (!region.may_hit)
        return $sformatf("port %0d tag %0d: hit, but no descriptor was sent for the tag", p, tag);
      hits++;
      for (int j = 0; j < candidates.size(); j++) begin
        map_t map;
        bit good;
        bit any;
        bit [31:0] value;
        map = candidates[j];
        if (region.first_map + j < last_map[p])
          continue;
        good = 1;
        any = 0;
        value = 0;
        for (int i = 0; i < 12; i++) begin
          bit [3:0] source;
          bit [31:0] seen;
          source = map_entry(map, i);
          seen = container_of(data, i);
          if (source == 15) begin
            if (any && seen != value)
              good = 0;
            any = 1;
            value = seen;
            if (seen - tod_low > tod_high - tod_low)
              good = 0;
          end else if (seen != source_value(region, source, i))
            good = 0;
        end
        if (good) begin
          last_map[p] = region.first_map + j;
          patched = any;
          departure = value;
          return "";
        end
      end
      if (candidates.size() == 0)
        return $sformatf("port %0d tag %0d: no map was active", p, tag);
      return $sformatf("port %0d tag %0d accepted at cycle %0d: matches none of maps %0d to %0d%s (departure window %08h..%08h); against map %012h:%s",
                       p, tag, region.cycle, region.first_map, region.first_map + candidates.size() - 1,
                       which_map(region, data), tod_low, tod_high, candidates[candidates.size() - 1],
                       describe(region, candidates[candidates.size() - 1], data));
    endfunction

    // for a mismatch: the committed maps that the region does follow, departure containers aside
    function string which_map(expected_region region, bit [383:0] data);
      string text;
      text = "";
      for (int j = 0; j < maps[region.port].size(); j++) begin
        bit good;
        good = 1;
        for (int i = 0; i < 12; i++)
          if (map_entry(maps[region.port][j], i) != 15 &&
              container_of(data, i) != source_value(region, map_entry(maps[region.port][j], i), i))
            good = 0;
        if (good)
          text = {text, $sformatf(" (follows map %0d, committed between cycles %0d and %0d)", j,
                                  map_requested[region.port][j], map_acknowledged[region.port][j])};
      end
      return text;
    endfunction

    function int in_flight(int p);
      return expected[p].size();
    endfunction

    // telemetry words

    function void telemetry_update(int q, bit [19:0] occupancy, bit [19:0] sojourn, bit mark, longint cycle);
      update_t update;
      update.occupancy = occupancy;
      update.sojourn = sojourn;
      update.mark = mark;
      update.cycle = cycle;
      history[q].push_back(update);
      marks_sent[q] += mark;
    endfunction

    function bit [63:0] fold(int q, int from, int to);
      bit [19:0] occupancy;
      bit [19:0] sojourn;
      bit [23:0] count;
      occupancy = 0;
      sojourn = 0;
      count = 0;
      for (int i = from; i < to; i++) begin
        if (history[q][i].occupancy > occupancy)
          occupancy = history[q][i].occupancy;
        if (history[q][i].sojourn > sojourn)
          sojourn = history[q][i].sojourn;
        count += history[q][i].mark;
      end
      return {count, sojourn, occupancy};
    endfunction

    // the access is ordered after every update accepted before the request, and before every one after
    // the acknowledge; between those it can fall anywhere
    function string telemetry_access(int q, bit clear, longint requested, longint acknowledged, bit seen,
                                     bit [63:0] value);
      int first;
      int last;
      int starts[$];
      int found[$];
      if (tainted[q])
        return "";
      first = 0;
      last = 0;
      for (int i = 0; i < history[q].size(); i++) begin
        if (history[q][i].cycle < requested - 32)
          first = i + 1;
        if (history[q][i].cycle <= acknowledged)
          last = i + 1;
      end
      starts = cleared_at[q];
      foreach (starts[s]) begin
        int k;
        bit [63:0] word;
        k = (first > starts[s]) ? first : starts[s];
        word = fold(q, starts[s], k);
        for (; k <= last; k++) begin
          if (!seen || word == value)
            found.push_back(clear ? k : starts[s]);
          if (k < history[q].size()) begin
            if (history[q][k].occupancy > word[19:0])
              word[19:0] = history[q][k].occupancy;
            if (history[q][k].sojourn > word[39:20])
              word[39:20] = history[q][k].sojourn;
            word[63:40] = word[63:40] + history[q][k].mark;
          end
        end
      end
      if (found.size() == 0) begin
        int s;
        s = starts[starts.size() - 1];
        return $sformatf("queue %0d: word %016h read (%0s), the word held %016h to %016h over the access",
                         q, value, clear ? "read and clear" : "read", fold(q, s, first > s ? first : s),
                         fold(q, s, last > s ? last : s));
      end
      if (seen && clear)
        marks_read[q] += value[63:40];
      if (!seen)
        found = {found, starts};
      found = found.unique();
      cleared_at[q] = found;
      return "";
    endfunction

    // registers

    function void register_requested(bit write, bit [15:0] address, bit [31:0] data, longint cycle);
      int p;
      bit [7:0] a;
      if (!write || address[15:11] != 5'b00001)
        return;
      p = address[10:8];
      a = address[7:0];
      if (a == 8'h30)
        map_shadow[p][31:0] = data;
      if (a == 8'h31)
        map_shadow[p][47:32] = data[15:0];
      if (a == 8'h32) begin
        maps[p].push_back(map_shadow[p]);
        map_requested[p].push_back(cycle);
        map_acknowledged[p].push_back(64'sd1 << 60);
      end
      if (a >= 8'h10 && a < 8'h20)
        sojourn_threshold[p][a[3:0]] = data;
      if (a >= 8'h20 && a < 8'h30)
        occupancy_threshold[p][a[3:0]] = data[19:0];
      if (a == 8'h01 && data[0]) begin
        error_low[p] = 0;
        error_high[p] = 0;
      end
    endfunction

    function void register_acknowledged(bit write, bit [15:0] address, longint cycle);
      int p;
      p = address[10:8];
      if (write && address[15:11] == 5'b00001 && address[7:0] == 8'h32)
        map_acknowledged[p][map_acknowledged[p].size() - 1] = cycle;
    endfunction

    // link and credit fields of STATUS are judged by the bench, which sees the ports
    function string register_read(bit [15:0] address, bit [31:0] value, bit [15:0] status_seen,
                                  bit [7:0] mac_credit_seen[PORTS], bit credits_quiet);
      int p;
      bit [7:0] a;
      string name;
      p = address[10:8];
      a = address[7:0];
      name = $sformatf("register %04h", address);
      if (address == 16'h0000)
        return (value == ID_VALUE) ? "" : $sformatf("%s (ID) reads %08h", name, value);
      if (address == 16'h0001)
        return (value == {16'h0, status_seen}) ? "" : $sformatf("%s (STATUS) reads %08h, expected %08h", name,
                                                               value, {16'h0, status_seen});
      if (address >= 16'h0010 && address < 16'h0018) begin
        if (!credits_quiet)
          return "";
        return (value == {24'h0, mac_credit_seen[address[2:0]]}) ? "" :
          $sformatf("%s (MAC_CREDIT %0d) reads %0d, expected %0d", name, address[2:0], value,
                    mac_credit_seen[address[2:0]]);
      end
      if (address[15:11] == 5'b00001) begin
        if (a == 8'h00) begin
          if (value[0] != status_seen[8 + p] || value[31:2] != 0)
            return $sformatf("%s (port %0d STATUS) reads %08h, link seen %0d", name, p, value, status_seen[8 + p]);
          if (value[1] < error_low[p] || value[1] > error_high[p])
            return $sformatf("%s (port %0d STATUS) overwrite error %0d, expected %0d", name, p, value[1],
                             error_low[p]);
          error_low[p] = value[1];
          error_high[p] = value[1];
          return "";
        end
        if (a == 8'h01 || a == 8'h32)
          return "";
        if (a == 8'h02)
          return (value[31:16] != 0) ? $sformatf("%s reads %08h", name, value) :
                 desc_dropped[p].check($sformatf("port %0d DESC_DROPPED", p), value, 16);
        if (a == 8'h03)
          return (value[31:16] != 0) ? $sformatf("%s reads %08h", name, value) :
                 late_dropped[p].check($sformatf("port %0d LATE_DROPPED", p), value, 16);
        if (a == 8'h04)
          return (value[31:16] != 0) ? $sformatf("%s reads %08h", name, value) :
                 misses[p].check($sformatf("port %0d MISSES", p), value, 16);
        if (a >= 8'h10 && a < 8'h20)
          return (value == sojourn_threshold[p][a[3:0]]) ? "" :
            $sformatf("%s (port %0d SOJOURN_THRESHOLD %0d) reads %08h, expected %08h", name, p, a[3:0], value,
                      sojourn_threshold[p][a[3:0]]);
        if (a >= 8'h20 && a < 8'h30)
          return (value == {12'h0, occupancy_threshold[p][a[3:0]]}) ? "" :
            $sformatf("%s (port %0d OCCUPANCY_THRESHOLD %0d) reads %08h, expected %05h", name, p, a[3:0], value,
                      occupancy_threshold[p][a[3:0]]);
        if (a == 8'h30)
          return (value == map_shadow[p][31:0]) ? "" :
            $sformatf("%s (port %0d MAP_SHADOW_LOW) reads %08h, expected %08h", name, p, value, map_shadow[p][31:0]);
        if (a == 8'h31)
          return (value == {16'h0, map_shadow[p][47:32]}) ? "" :
            $sformatf("%s (port %0d MAP_SHADOW_HIGH) reads %08h, expected %04h", name, p, value, map_shadow[p][47:32]);
        if (a == 8'h33 || a == 8'h34) begin
          map_t active;
          active = maps[p][maps[p].size() - 1];
          if (a == 8'h33)
            return (value == active[31:0]) ? "" :
              $sformatf("%s (port %0d MAP_ACTIVE_LOW) reads %08h, expected %08h", name, p, value, active[31:0]);
          return (value == {16'h0, active[47:32]}) ? "" :
            $sformatf("%s (port %0d MAP_ACTIVE_HIGH) reads %08h, expected %04h", name, p, value, active[47:32]);
        end
        return (value == 0) ? "" : $sformatf("%s (port %0d unmapped) reads %08h", name, p, value);
      end
      if (address[15:12] == 4'h1)
        return "";
      return (value == 0) ? "" : $sformatf("%s (unmapped) reads %08h", name, value);
    endfunction

  endclass

endpackage
