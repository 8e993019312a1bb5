// Reference model of the translation unit, used as the testbench's scoreboard
package atu_ref_model;

  typedef logic [33:0] fabric_page_t;
  typedef logic [29:0] inter_page_t;
  typedef logic [31:0] device_page_t;
  typedef logic [43:0] device_addr_t;

  localparam logic [2:0] FAULT_NONE   = 3'd0;
  localparam logic [2:0] FAULT_STAGE1 = 3'd1;
  localparam logic [2:0] FAULT_STAGE2 = 3'd2;
  localparam logic [2:0] FAULT_READ   = 3'd3;
  localparam logic [2:0] FAULT_TENANT = 3'd4;

  localparam int HIT_LATENCY = 7;
  localparam int TC_WAYS = 4;

  // A page counts as cached this many cycles after its first translation left
  // the port, which covers a fill queued behind the slice's other fills.
  localparam int FILL_MARGIN = 200;

  typedef struct packed {
    logic         enable;
    device_page_t s2_root;
    inter_page_t  s1_root;
  } context_t;

  typedef struct packed {
    logic [2:0]   fault;
    device_addr_t addr;
  } outcome_t;

  // Hashes and indices
  function automatic logic [2:0] slice_of(fabric_page_t page);
    return page[2:0] ^ page[13:11] ^ page[24:22];
  endfunction

  function automatic logic [7:0] tc_set_of(logic [7:0] tenant, fabric_page_t page);
    return page[10:3] ^ tenant ^ page[18:11];
  endfunction

  function automatic logic [8:0] stage1_index(fabric_page_t page, int level);
    case (level)
      0:       return {2'b00, page[33:27]};
      1:       return page[26:18];
      2:       return page[17:9];
      default: return page[8:0];
    endcase
  endfunction

  function automatic logic [8:0] stage2_index(inter_page_t page, int level);
    case (level)
      0:       return {6'd0, page[29:27]};
      1:       return page[26:18];
      2:       return page[17:9];
      default: return page[8:0];
    endcase
  endfunction

  function automatic device_addr_t table_addr(device_page_t table_page, logic [8:0] index);
    return {table_page, index, 3'b000};
  endfunction

  // The benches number tenants from 1 and give the design these numbers
  // spread over all eight bits (a bijection), so that every tenant bit is used.
  function automatic logic [7:0] tenant_id(logic [7:0] number);
    return number * 8'd167 + 8'd53;
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    if (outcome.fault != FAULT_NONE) begin
      return $sformatf("fault %0d", outcome.fault);
    end
    return $sformatf("addr %011h", outcome.addr);
  endfunction

  // Deterministic generator, so that every simulator draws the same cases
  class atu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Device memory holding the page tables, with read errors by address
  class atu_memory;
    logic [63:0]  words [device_addr_t];
    bit           errors [device_addr_t];
    int unsigned  read_count [device_addr_t];
    atu_random    random;
    bit           page_used [device_page_t];
    device_page_t table_pages [$];

    function new(atu_random random);
      this.random = random;
    endfunction

    function logic [63:0] peek(device_addr_t addr);
      if (words.exists(addr)) begin
        return words[addr];
      end
      return 64'd0;
    endfunction

    function void poke(device_addr_t addr, logic [63:0] data);
      words[addr] = data;
    endfunction

    function void set_error(device_addr_t addr, bit on);
      if (on) begin
        errors[addr] = 1'b1;
      end else if (errors.exists(addr)) begin
        errors.delete(addr);
      end
    endfunction

    function bit is_error(device_addr_t addr);
      return errors.exists(addr);
    endfunction

    function void read(device_addr_t addr, output logic [63:0] data, output bit error);
      if (read_count.exists(addr)) begin
        read_count[addr]++;
      end else begin
        read_count[addr] = 1;
      end
      data = peek(addr);
      error = is_error(addr);
    endfunction

    function int unsigned reads_of(device_addr_t addr);
      if (read_count.exists(addr)) begin
        return read_count[addr];
      end
      return 0;
    endfunction

    // Table pages are spread over the whole device page number.
    function device_page_t new_table_page();
      device_page_t page;
      bit [63:0]    bits;
      do begin
        bits = random.next();
        page = bits[31:0];
      end while (page == '0 || page_used.exists(page));
      page_used[page] = 1'b1;
      table_pages.push_back(page);
      return page;
    endfunction
  endclass

  // Page-table builder and walker
  class atu_tables;
    atu_memory    memory;
    atu_random    random;
    int unsigned  inter_count [device_page_t];
    logic [26:0]  inter_base [device_page_t];
    bit           inter_used [bit [61:0]];

    // reads of the last walk, in order, and the position of its failing read
    device_addr_t path [$];
    int           fault_position;

    function new(atu_memory memory, atu_random random);
      this.memory = memory;
      this.random = random;
    endfunction

    // Entries carry random bits where the formats ignore them
    function logic [63:0] stage1_entry(inter_page_t page);
      logic [63:0] noise;
      noise = random.next();
      return {noise[63:42], page, noise[11:1], 1'b1};
    endfunction

    function logic [63:0] stage2_entry(device_page_t page);
      logic [63:0] noise;
      noise = random.next();
      return {noise[63:44], page, noise[11:1], 1'b1};
    endfunction

    // Successive intermediate pages of a tenant differ in their stage-2 L0
    // index, so that one broken stage-2 entry breaks one stage-2 walk only.
    // Their low bits count up from a base, so that pages one bit apart share
    // a walk-cache tag and a misplaced walk-cache entry shows.
    function inter_page_t new_inter_page(context_t state);
      inter_page_t page;
      int unsigned count;
      do begin
        count = inter_count[state.s2_root];
        page = {count[2:0], inter_base[state.s2_root] + 27'(count)};
        inter_count[state.s2_root] = count + 1;
      end while (inter_used.exists({state.s2_root, page}));
      inter_used[{state.s2_root, page}] = 1'b1;
      return page;
    endfunction

    function void map_stage2(context_t state, inter_page_t page, device_page_t target);
      device_page_t table_page;
      device_addr_t addr;
      logic [63:0]  entry;
      table_page = state.s2_root;
      for (int level = 0; level < 3; level++) begin
        addr = table_addr(table_page, stage2_index(page, level));
        entry = memory.peek(addr);
        if (!entry[0]) begin
          entry = stage2_entry(memory.new_table_page());
          memory.poke(addr, entry);
        end
        table_page = entry[43:12];
      end
      memory.poke(table_addr(table_page, stage2_index(page, 3)), stage2_entry(target));
    endfunction

    function device_page_t stage2_of(context_t state, inter_page_t page);
      device_page_t table_page;
      logic [63:0]  entry;
      table_page = state.s2_root;
      for (int level = 0; level < 4; level++) begin
        entry = memory.peek(table_addr(table_page, stage2_index(page, level)));
        table_page = entry[43:12];
      end
      return table_page;
    endfunction

    function void map_stage1(context_t state, fabric_page_t page, inter_page_t target);
      inter_page_t  table_inter;
      inter_page_t  next_inter;
      device_addr_t addr;
      logic [63:0]  entry;
      table_inter = state.s1_root;
      for (int level = 0; level < 3; level++) begin
        addr = table_addr(stage2_of(state, table_inter), stage1_index(page, level));
        entry = memory.peek(addr);
        if (entry[0]) begin
          next_inter = entry[41:12];
        end else begin
          next_inter = new_inter_page(state);
          map_stage2(state, next_inter, memory.new_table_page());
          memory.poke(addr, stage1_entry(next_inter));
        end
        table_inter = next_inter;
      end
      addr = table_addr(stage2_of(state, table_inter), stage1_index(page, 3));
      memory.poke(addr, stage1_entry(target));
    endfunction

    function context_t new_context();
      context_t state;
      bit [63:0] bits;
      bits = random.next();
      state.enable = 1'b1;
      state.s2_root = memory.new_table_page();
      inter_count[state.s2_root] = 0;
      inter_base[state.s2_root] = {bits[26:10], 10'd0};
      state.s1_root = new_inter_page(state);
      map_stage2(state, state.s1_root, memory.new_table_page());
      return state;
    endfunction

    // New tables for a tenant after a teardown. The intermediate pages are
    // numbered as before, so that a walk-cache entry left from the old tables
    // would give a wrong page.
    function context_t renew_context(context_t old);
      context_t state;
      state.enable = 1'b1;
      state.s2_root = memory.new_table_page();
      inter_count[state.s2_root] = 0;
      inter_base[state.s2_root] = inter_base[old.s2_root];
      state.s1_root = new_inter_page(state);
      map_stage2(state, state.s1_root, memory.new_table_page());
      return state;
    endfunction

    // An unused intermediate page with the same stage-2 walk-cache set as `page`
    function inter_page_t inter_page_beside(context_t state, inter_page_t page);
      inter_page_t other;
      other = page;
      do begin
        other[29:7] = other[29:7] + 23'd1;
      end while (inter_used.exists({state.s2_root, other}));
      inter_used[{state.s2_root, other}] = 1'b1;
      return other;
    endfunction

    // Maps a fabric page through a given final intermediate page
    function void map_page_through(context_t state, fabric_page_t page, inter_page_t final_inter);
      bit [63:0]    bits;
      logic [63:0]  entry;
      device_page_t table_page;
      bit           present;
      map_stage1(state, page, final_inter);
      table_page = state.s2_root;
      present = 1'b1;
      for (int level = 0; level < 4 && present; level++) begin
        entry = memory.peek(table_addr(table_page, stage2_index(final_inter, level)));
        present = entry[0];
        table_page = entry[43:12];
      end
      if (!present) begin
        bits = random.next();
        map_stage2(state, final_inter, bits[31:0]);
      end
    endfunction

    // Maps a fabric page to a random device page through a fresh final page
    function device_page_t map_page(context_t state, fabric_page_t page);
      device_page_t target;
      inter_page_t  final_inter;
      bit [63:0]    bits;
      bits = random.next();
      target = bits[31:0];
      final_inter = new_inter_page(state);
      map_stage1(state, page, final_inter);
      map_stage2(state, final_inter, target);
      return target;
    endfunction

    function logic [2:0] walk_stage2(context_t state, inter_page_t page, output device_page_t result);
      device_page_t table_page;
      device_addr_t addr;
      logic [63:0]  entry;
      table_page = state.s2_root;
      result = '0;
      for (int level = 0; level < 4; level++) begin
        addr = table_addr(table_page, stage2_index(page, level));
        path.push_back(addr);
        if (memory.is_error(addr)) begin
          return FAULT_READ;
        end
        entry = memory.peek(addr);
        if (!entry[0]) begin
          return FAULT_STAGE2;
        end
        table_page = entry[43:12];
      end
      result = table_page;
      return FAULT_NONE;
    endfunction

    function outcome_t translate(context_t state, logic [45:0] fabric_addr);
      outcome_t     outcome;
      fabric_page_t page;
      inter_page_t  table_inter;
      device_page_t table_page;
      device_addr_t addr;
      logic [63:0]  entry;
      logic [2:0]   fault;
      path.delete();
      fault_position = -1;
      outcome = '0;
      if (!state.enable) begin
        outcome.fault = FAULT_TENANT;
        return outcome;
      end
      page = fabric_addr[45:12];
      table_inter = state.s1_root;

      // stage 1, each table page through stage 2
      for (int level = 0; level < 4; level++) begin
        fault = walk_stage2(state, table_inter, table_page);
        if (fault != FAULT_NONE) begin
          fault_position = path.size() - 1;
          outcome.fault = fault;
          return outcome;
        end
        addr = table_addr(table_page, stage1_index(page, level));
        path.push_back(addr);
        entry = memory.peek(addr);
        if (memory.is_error(addr) || !entry[0]) begin
          fault_position = path.size() - 1;
          outcome.fault = memory.is_error(addr) ? FAULT_READ : FAULT_STAGE1;
          return outcome;
        end
        table_inter = entry[41:12];
      end

      // final intermediate page
      fault = walk_stage2(state, table_inter, table_page);
      if (fault != FAULT_NONE) begin
        fault_position = path.size() - 1;
        outcome.fault = fault;
        return outcome;
      end
      outcome.fault = FAULT_NONE;
      outcome.addr = {table_page, fabric_addr[11:0]};
      return outcome;
    endfunction
  endclass

  // One request between its transfer and its response
  class atu_request;
    int unsigned tag;
    logic [7:0]  tenant;
    logic [45:0] addr;
    longint      accepted;
    outcome_t    allowed [$];
    bit          hit;
    bit          exact_latency;
    bit          may_be_lost;
  endclass

  // Expected responses by tag. Where the order or the outcome is left free,
  // each request keeps every outcome that it may legally get.
  class atu_scoreboard;
    atu_tables   tables;
    context_t    contexts [256];
    context_t    next_contexts [256];
    bit          changing [256];
    atu_request  outstanding [int unsigned];
    outcome_t    last_outcome [int unsigned];
    longint      last_cycle [int unsigned];
    longint      last_latency [int unsigned];
    bit          in_reset;

    // translation-cache shadow, for telling hits: pages surely cached, and
    // every page that may have been filled into each set
    longint      cached_since [bit [41:0]];
    bit          loaded [bit [41:0]];
    int unsigned set_load [bit [10:0]];

    int          hit_latency;
    int unsigned errors;
    longint      accepted_count;
    longint      response_count;
    longint      hit_count;
    int          max_hit_latency;

    function new(atu_tables tables);
      this.tables = tables;
      for (int t = 0; t < 256; t++) begin
        contexts[t] = '0;
        next_contexts[t] = '0;
        changing[t] = 1'b0;
      end
      in_reset = 1'b0;
      hit_latency = HIT_LATENCY;
      errors = 0;
      accepted_count = 0;
      response_count = 0;
      hit_count = 0;
      max_hit_latency = 0;
    endfunction

    function void error(longint cycle, string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    function outcome_t expected(logic [7:0] tenant, logic [45:0] addr);
      return tables.translate(contexts[tenant], addr);
    endfunction

    // Shadow of the translation cache
    function bit [41:0] page_key(logic [7:0] tenant, fabric_page_t page);
      return {tenant, page};
    endfunction

    function bit [10:0] set_key(logic [7:0] tenant, fabric_page_t page);
      return {slice_of(page), tc_set_of(tenant_id(tenant), page)};
    endfunction

    function bit predicted_hit(logic [7:0] tenant, fabric_page_t page, longint cycle);
      bit [41:0] key;
      key = page_key(tenant, page);
      if (changing[tenant] || !cached_since.exists(key)) begin
        return 1'b0;
      end
      if (cycle - cached_since[key] < FILL_MARGIN) begin
        return 1'b0;
      end
      return set_load[set_key(tenant, page)] <= TC_WAYS;
    endfunction

    function void note_cached(logic [7:0] tenant, fabric_page_t page, longint cycle, bit surely);
      bit [41:0] key;
      bit [10:0] set;
      key = page_key(tenant, page);
      if (!loaded.exists(key)) begin
        loaded[key] = 1'b1;
        set = set_key(tenant, page);
        if (set_load.exists(set)) begin
          set_load[set]++;
        end else begin
          set_load[set] = 1;
        end
      end
      if (surely && !cached_since.exists(key)) begin
        cached_since[key] = cycle;
      end
    endfunction

    function void forget_tenant(logic [7:0] tenant);
      bit [41:0] keys [$];
      foreach (cached_since[key]) begin
        if (key[41:34] == tenant) begin
          keys.push_back(key);
        end
      end
      foreach (keys[i]) begin
        cached_since.delete(keys[i]);
      end
    endfunction

    function int unsigned free_ways(logic [7:0] tenant, fabric_page_t page);
      bit [10:0] set;
      set = set_key(tenant, page);
      if (!set_load.exists(set)) begin
        return TC_WAYS;
      end
      return set_load[set] >= TC_WAYS ? 0 : TC_WAYS - set_load[set];
    endfunction

    // Requests and responses
    function bit busy(int unsigned tag);
      return outstanding.exists(tag);
    endfunction

    function int unsigned outstanding_of(logic [7:0] tenant);
      int unsigned count;
      count = 0;
      foreach (outstanding[tag]) begin
        if (outstanding[tag].tenant == tenant) begin
          count++;
        end
      end
      return count;
    endfunction

    function atu_request accept(int unsigned tag, logic [7:0] tenant, logic [45:0] addr,
                                longint cycle, bit exact_latency);
      atu_request request;
      if (outstanding.exists(tag)) begin
        error(cycle, $sformatf("bench reused tag %0d while it is outstanding", tag));
      end
      request = new();
      request.tag = tag;
      request.tenant = tenant;
      request.addr = addr;
      request.accepted = cycle;
      request.allowed.push_back(tables.translate(contexts[tenant], addr));
      if (changing[tenant]) begin
        request.allowed.push_back(tables.translate(next_contexts[tenant], addr));
      end
      request.hit = predicted_hit(tenant, addr[45:12], cycle);
      request.exact_latency = exact_latency && request.hit;
      request.may_be_lost = in_reset;
      outstanding[tag] = request;
      accepted_count++;
      return request;
    endfunction

    function void respond(int unsigned tag, logic [2:0] fault, device_addr_t addr, longint cycle);
      atu_request request;
      outcome_t   outcome;
      bit         matched;
      string      allowed_text;
      longint     latency;
      outcome.fault = fault;
      outcome.addr = addr;
      if (!outstanding.exists(tag)) begin
        error(cycle, $sformatf("response for tag %0d, which has no request outstanding (%s)",
                               tag, outcome_text(outcome)));
        return;
      end
      request = outstanding[tag];
      outstanding.delete(tag);
      response_count++;
      latency = cycle - request.accepted;
      last_outcome[tag] = outcome;
      last_cycle[tag] = cycle;
      last_latency[tag] = latency;

      matched = 1'b0;
      allowed_text = "";
      foreach (request.allowed[i]) begin
        if (request.allowed[i] == outcome) begin
          matched = 1'b1;
        end
        allowed_text = {allowed_text, " ", outcome_text(request.allowed[i])};
      end
      if (!matched) begin
        error(cycle, $sformatf("tag %0d tenant %0d (id %02h) addr %012h taken at cycle %0d: got %s, expected%s",
                               tag, request.tenant, tenant_id(request.tenant), request.addr, request.accepted,
                               outcome_text(outcome), allowed_text));
      end

      if (request.hit) begin
        hit_count++;
        if (latency > max_hit_latency) begin
          max_hit_latency = int'(latency);
        end
        if (request.exact_latency && latency != hit_latency) begin
          error(cycle, $sformatf("hit tag %0d tenant %0d addr %012h answered after %0d cycles, not %0d",
                                 tag, request.tenant, request.addr, latency, hit_latency));
        end
      end

      if (fault == FAULT_NONE) begin
        note_cached(request.tenant, request.addr[45:12], cycle,
                    !changing[request.tenant] && request.allowed.size() == 1);
      end
    endfunction

    // Tenant context changes
    function void begin_change(logic [7:0] tenant, context_t next);
      changing[tenant] = 1'b1;
      next_contexts[tenant] = next;
      foreach (outstanding[tag]) begin
        if (outstanding[tag].tenant == tenant) begin
          outstanding[tag].allowed.push_back(tables.translate(next, outstanding[tag].addr));
        end
      end
      if (!next.enable) begin
        forget_tenant(tenant);
      end
    endfunction

    // An invalid entry of the tenant's tables was changed: requests still
    // waiting may see the new tables too.
    function void table_changed(logic [7:0] tenant);
      foreach (outstanding[tag]) begin
        if (outstanding[tag].tenant == tenant) begin
          outstanding[tag].allowed.push_back(tables.translate(contexts[tenant], outstanding[tag].addr));
        end
      end
    endfunction

    function void end_change(logic [7:0] tenant, bit applied);
      changing[tenant] = 1'b0;
      if (applied) begin
        contexts[tenant] = next_contexts[tenant];
      end
    endfunction

    // Done seen: requests taken before the teardown write must have left,
    // and those still waiting can only get fault 4.
    function void teardown_done(logic [7:0] tenant, longint write_start, longint cycle);
      outcome_t disabled;
      disabled = '0;
      disabled.fault = FAULT_TENANT;
      foreach (outstanding[tag]) begin
        if (outstanding[tag].tenant == tenant) begin
          if (outstanding[tag].accepted < write_start) begin
            error(cycle, $sformatf("teardown of tenant %0d done while tag %0d, taken at cycle %0d, is unanswered",
                                   tenant, tag, outstanding[tag].accepted));
          end
          outstanding[tag].allowed.delete();
          outstanding[tag].allowed.push_back(disabled);
        end
      end
      contexts[tenant] = '0;
      changing[tenant] = 1'b0;
      forget_tenant(tenant);
    endfunction

    // Core reset: requests taken before it takes effect may still be answered
    // at the first edges, and are dropped when it ends.
    function void core_reset_begin();
      in_reset = 1'b1;
      foreach (outstanding[tag]) begin
        outstanding[tag].may_be_lost = 1'b1;
      end
    endfunction

    function void core_reset_end();
      in_reset = 1'b0;
      outstanding.delete();
      for (int t = 0; t < 256; t++) begin
        contexts[t] = '0;
        changing[t] = 1'b0;
      end
      cached_since.delete();
      loaded.delete();
      set_load.delete();
    endfunction
  endclass

endpackage
