// ==============================================================================
// xce_tb_tests.svh : test sequences selected by +test
// ==============================================================================

  function automatic Desc copy(int sg, bit [47:0] src, int dg, bit [47:0] dst, bit [31:0] len,
                               bit [15:0] tag = 0);
    return Desc::make_desc(src, dst, len, sg, dg, tag);
  endfunction

  task automatic run_copy(int sg, bit [47:0] src, int dg, bit [47:0] dst, bit [31:0] len,
                          longint limit = 200000);
    submit(copy(sg, src, dg, dst, len));
    wait_idle(limit);
  endtask

  function automatic real rate();
    if (w_first < 0 || w_last < w_first)
      return 0.0;
    return real'(w_count) / real'(w_last - w_first + 1);
  endfunction

  task automatic start_measure();
    measure_on = 1;
    w_first    = -1;
    w_last     = -1;
    w_count    = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Sustained workload
  // ----------------------------------------------------------------------------

  task automatic test_workload();
    localparam bit [47:0] SRC = 48'h0000_5000_0000;
    localparam bit [47:0] DST = 48'h0000_3000_0000;
    int latency = 32;
    int source_guest;
    int dest_guest;
    int worst = -1;
    if (!$value$plusargs("latency=%d", latency))
      latency = 32;
    watchdog_ns = 300000;
    start_up();
    source_guest = Sim::new_guest(16'h0011);
    dest_guest   = Sim::new_guest(16'h0022);
    Sim::map_region(source_guest, SRC, 8 * 65536 + 4096, PAGE_2M, PAGE_1G);
    Sim::map_region(dest_guest, DST, 8 * 65536, PAGE_4K, PAGE_4K);

    // warm pass
    set_full_rate(4);
    for (int k = 0; k < 8; k++)
      submit(copy(source_guest, SRC + 48'(k * 65536) + 8, dest_guest, DST + 48'(k * 65536),
                  32'd65536));
    wait_idle(200000, "warm pass");

    // measured pass
    set_full_rate(latency);
    start_measure();
    for (int k = 0; k < 8; k++)
      submit(copy(source_guest, SRC + 48'(k * 65536) + 8, dest_guest, DST + 48'(k * 65536),
                  32'd65536));
    wait_idle(100000, "measured pass");
    measure_on = 0;
    if (w_count != 8 * 1024)
      fail($sformatf("measured pass: %0d W handshakes, expected 8192", w_count));
    note($sformatf("measured pass: %0d lines from cycle %0d to %0d at read latency %0d", w_count,
                   w_first, w_last, latency));
    $display("FIGURE lines_per_cycle %0.4f", rate());

    // uncontended hits on an idle engine
    for (int k = 0; k < 4; k++) begin
      Desc d = copy(source_guest, SRC + 48'(k * 65536 + 4096 * k) + 8, dest_guest,
                    DST + 48'(k * 65536 + 4096 * (k + 1)), 32'd256);
      wait_cycles(40);
      probe_armed = 1;
      submit(d);
      wait_idle(2000, "hit latency");
      if (probe_armed) begin
        fail("hit latency: no data read seen");
        probe_armed = 0;
      end else begin
        int latency_cycles = int'(probe_edge - d.last_beat_cycle);
        note($sformatf("hit: last command beat at %0d, first source read from edge %0d (%0d)",
                       d.last_beat_cycle, probe_edge, latency_cycles));
        if (latency_cycles > worst)
          worst = latency_cycles;
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst - 2);
  endtask

  // ----------------------------------------------------------------------------
  // Walks at every level and page size, walk cache, TLB refill
  // ----------------------------------------------------------------------------

  // One TLB set of each translator: the page in each way, -1 when invalid
  int tlb_way_page [2][4];
  int tlb_counter  [2];

  // A fill takes the lowest invalid way, else the way that the translator's
  // replacement counter names, and the counter advances. Returns 1 on a miss.
  function automatic bit tlb_set_access(int side, int page);
    int way = -1;
    for (int w = 0; w < 4; w++)
      if (tlb_way_page[side][w] == page)
        return 0;
    for (int w = 3; w >= 0; w--)
      if (tlb_way_page[side][w] < 0)
        way = w;
    if (way < 0) begin
      way               = tlb_counter[side];
      tlb_counter[side] = (tlb_counter[side] + 1) % 4;
    end
    tlb_way_page[side][way] = page;
    return 1;
  endfunction

  task automatic test_walks();
    localparam bit [47:0] ANCHOR_SRC = 48'h0000_0068_0000;
    localparam bit [47:0] ANCHOR_DST = 48'h0000_0069_0000;
    localparam bit [47:0] BASE       = 48'h0040_0000_0000;
    int anchor;
    int index = 0;
    int refill_src;
    int refill_dst;
    watchdog_ns = 300000;
    start_up();
    set_full_rate(12);
    anchor = Sim::new_guest(16'h0100);
    Sim::map_region(anchor, ANCHOR_SRC, 8192, PAGE_4K, PAGE_4K);
    Sim::map_region(anchor, ANCHOR_DST, 8192, PAGE_4K, PAGE_4K);
    run_copy(anchor, ANCHOR_SRC, anchor, ANCHOR_DST, 64);

    // six pages on one TLB set (VA[19:12] equal) on each side, three rounds,
    // from empty sets and counters after the reset; every miss walks once
    refill_src = Sim::new_guest(16'h0300);
    refill_dst = Sim::new_guest(16'h0301);
    for (int k = 0; k < 6; k++) begin
      Sim::map_region(refill_src, 48'h0000_0100_0000 + 48'(k) * 48'h10_0000, 4096, PAGE_4K, PAGE_4K);
      Sim::map_region(refill_dst, 48'h0000_0200_0000 + 48'(k) * 48'h10_0000, 4096, PAGE_4K, PAGE_4K);
    end
    counted_entry[0] = Sim::entry_slot(refill_src, 48'h0000_0100_0000, 0, 3);
    counted_entry[1] = Sim::entry_slot(refill_dst, 48'h0000_0200_0000, 0, 3);
    tlb_way_page = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};
    tlb_counter  = '{0, 0};
    for (int round = 0; round < 3; round++)
      for (int k = 0; k < 6; k++) begin
        int page     = (round == 1) ? 5 - k : k;
        int pages[2] = '{page, 5 - page};
        int start_reads[2];
        bit miss[2];
        for (int side = 0; side < 2; side++) begin
          miss[side]        = tlb_set_access(side, pages[side]);
          start_reads[side] = entry_reads[side];
        end
        run_copy(refill_src, 48'h0000_0100_0000 + 48'(page) * 48'h10_0000 + 48'(64 * round),
                 refill_dst, 48'h0000_0200_0000 + 48'(5 - page) * 48'h10_0000 + 48'(128 * round),
                 100, 20000);
        for (int side = 0; side < 2; side++)
          if (entry_reads[side] - start_reads[side] != int'(miss[side]))
            fail($sformatf("TLB refill round %0d page %0d side %0d: %0d walks, expected %0d",
                           round, pages[side], side, entry_reads[side] - start_reads[side],
                           miss[side]));
      end

    // walk cache: a second walk under the same tables reads only the four
    // guest entries and the nested entries of its final address
    for (int side = 0; side < 2; side++) begin
      int guest = Sim::new_guest(16'h0400 + 16'(side));
      Sim::map_region(guest, 48'h0000_0123_4000, 8192, PAGE_4K, PAGE_4K);
      for (int page = 0; page < 2; page++) begin
        int        start_reads = walk_reads[side];
        int        want        = (page == 0) ? 24 : 8;
        bit [47:0] va          = 48'h0000_0123_4000 + 48'(page * 4096);
        if (side == 0)
          run_copy(guest, va, anchor, ANCHOR_DST, 64, 20000);
        else
          run_copy(anchor, ANCHOR_SRC, guest, va, 64, 20000);
        if (walk_reads[side] - start_reads != want)
          fail($sformatf("walk cache, side %0d page %0d: %0d walk reads, expected %0d", side,
                         page, walk_reads[side] - start_reads, want));
      end
    end

    // one walk per descriptor, on one side, so that every step is inside a walk
    for (int gsize = PAGE_4K; gsize <= PAGE_1G; gsize++) begin
      for (int nsize = PAGE_4K; nsize <= PAGE_1G; nsize++) begin
        for (int side = 0; side < 2; side++) begin
          int guest;
          Sim::table_flags = (index % 3 == 1) ? PTE_V : PTE_RW;
          guest = Sim::new_guest(16'h0200 + 16'(index));
          Sim::map_region(guest, BASE, 8192, gsize, nsize);
          Sim::table_flags = PTE_RW;
          for (int page = 0; page < 2; page++) begin
            Desc d;
            if (side == 0)
              d = copy(guest, BASE + 48'(page * 4096 + 64 * page), anchor, ANCHOR_DST, 64);
            else
              d = copy(anchor, ANCHOR_SRC, guest, BASE + 48'(page * 4096 + 64 * page), 64);
            walk_r_pending = '{0, 0};
            walk_measure   = 1;
            walk_side      = side;
            submit(d);
            wait_idle(20000, $sformatf("walk guest %0d size %0d nested %0d side %0d", index,
                                       gsize, nsize, side));
            walk_measure = 0;
            walk_side    = -1;
          end
          index++;
        end
      end
    end
    if (walk_steps == 0)
      fail("no walk step was measured");
    note($sformatf("%0d walk steps measured on an idle engine, largest %0d cycles, %0d walk reads in all",
                   walk_steps, walk_step_max, walk_ar_total));
  endtask

  // ----------------------------------------------------------------------------
  // Walk steps with data reads in flight
  // ----------------------------------------------------------------------------

  localparam int WALK_STEP_LIMIT = 6;

  int loaded_step_max   = -1;
  int loaded_full_walks = 0;
  int tracker_peak      = 0;

  // Host address of the nested leaf entry that ends every walk of va
  function automatic bit [47:0] last_walk_entry(int guest, bit [47:0] va);
    bit [47:0] gpa       = Sim::final_gpa(guest, va);
    bit [47:0] table_hpa = Sim::nested_root[guest];
    for (int level = 3; level >= 0; level--) begin
      bit [47:0] slot  = table_hpa + {36'b0, Sim::walk_index(gpa, level), 3'b0};
      bit [63:0] entry = Sim::rd64(slot);
      if (Sim::is_leaf(entry, level))
        return slot;
      table_hpa = {entry[47:12], 12'b0};
    end
    return '0;
  endfunction

  // Runs copies whose pages on one side all miss, so that each page walks
  // once. The tracker counts as full while the data reads in flight are
  // within two of the largest count seen, because an entry is reused only a
  // few cycles after its R handshake.
  task automatic loaded_walk_phase(string name, int side, Desc copies[$], int data_min,
                                   int data_max, int full_walks_wanted, int busy_steps_wanted);
    int pages      = 0;
    int full_walks = 0;
    int full_steps = 0;
    int busy_steps = 0;
    int worst      = -1;
    int worst_load = 0;
    int threshold;

    // pages that walk, and the entry that ends each walk
    foreach (copies[n]) begin
      int        guest = side == 0 ? copies[n].sg : copies[n].dg;
      bit [47:0] first = side == 0 ? copies[n].src : copies[n].dst;
      bit [47:0] last  = first + 48'(copies[n].len) - 48'd1;
      for (bit [47:0] page = {first[47:12], 12'b0}; page <= last; page = page + 48'h1000) begin
        walk_last_entry[last_walk_entry(guest, page)] = 1;
        pages++;
      end
    end

    // run
    latency_min         = data_min;
    latency_max         = data_max;
    data_in_flight_peak = 0;
    step_log_cycles.delete();
    step_log_load.delete();
    walk_start_load.delete();
    walk_r_pending = '{0, 0};
    walk_side      = side;
    walk_measure   = 1;
    foreach (copies[n])
      submit(copies[n]);
    wait_idle(40000, name);
    walk_measure = 0;
    walk_side    = -1;

    // steps and walks
    if (data_in_flight_peak > tracker_peak)
      tracker_peak = data_in_flight_peak;
    threshold = tracker_peak - 2;
    foreach (step_log_cycles[k]) begin
      if (step_log_cycles[k] > worst) begin
        worst      = step_log_cycles[k];
        worst_load = step_log_load[k];
      end
      if (step_log_load[k] > 0)
        busy_steps++;
      if (step_log_load[k] >= threshold)
        full_steps++;
    end
    foreach (walk_start_load[k])
      if (walk_start_load[k] >= threshold)
        full_walks++;
    note($sformatf("%s: data latency %0d to %0d, %0d walks, %0d of them started with the tracker full (%0d or more of %0d data reads in flight)",
                   name, data_min, data_max, walk_start_load.size(), full_walks, threshold,
                   tracker_peak));
    note($sformatf("%s: %0d steps, %0d with data reads in flight, %0d with the tracker full, largest %0d cycles with %0d data reads in flight",
                   name, step_log_cycles.size(), busy_steps, full_steps, worst, worst_load));
    if (walk_start_load.size() != pages)
      fail($sformatf("%s: %0d walks for %0d pages that miss", name, walk_start_load.size(),
                     pages));
    if (full_walks < full_walks_wanted)
      fail($sformatf("%s: %0d walks started with the tracker full, expected at least %0d", name,
                     full_walks, full_walks_wanted));
    if (busy_steps < busy_steps_wanted)
      fail($sformatf("%s: %0d walk steps with data reads in flight, expected at least %0d", name,
                     busy_steps, busy_steps_wanted));
    if (worst > WALK_STEP_LIMIT)
      fail($sformatf("%s: walk step of %0d cycles from a page-table entry's R handshake to the next walk read, with %0d data reads in flight, limit %0d",
                     name, worst, worst_load, WALK_STEP_LIMIT));
    if (worst > loaded_step_max)
      loaded_step_max = worst;
    loaded_full_walks += full_walks;
  endtask

  task automatic test_walks_loaded(bit reset = 1);
    localparam bit [47:0] S = 48'h0000_1800_0000;
    localparam bit [47:0] D = 48'h0000_2800_0000;
    int   gs;
    int   gd;
    int   data_min = 64;
    int   data_max = 127;
    int   walk_min = 1;
    int   walk_max = 3;
    Desc  copies[$];
    void'($value$plusargs("data_latency_min=%d", data_min));
    void'($value$plusargs("data_latency_max=%d", data_max));
    void'($value$plusargs("walk_latency_min=%d", walk_min));
    void'($value$plusargs("walk_latency_max=%d", walk_max));
    watchdog_ns = longint'($realtime) + 100000;
    if (reset)
      start_up();
    gs = Sim::new_guest(16'h00D1);
    gd = Sim::new_guest(16'h00D2);
    Sim::map_region(gs, S, 65536, PAGE_4K, PAGE_1G);
    Sim::map_region(gd, D, 131072, PAGE_4K, PAGE_1G);

    // warm pass over source and destination pages 0 to 7
    set_full_rate(16);
    run_copy(gs, S, gd, D, 32768);
    walk_latency_min = walk_min;
    walk_latency_max = walk_max;

    // Destination walks behind a full tracker. The first page boundary falls
    // some lines into each copy, so that most walks start while earlier
    // lines wait for tracker entries.
    copies.push_back(copy(gs, S + 48'h0048, gd, D + 48'h0000_8E80, 28672));
    copies.push_back(copy(gs, S + 48'h0008, gd, D + 48'h0001_0D00, 28672));
    loaded_walk_phase("destination walks, tracker full", 1, copies, data_min, data_max, 8, 40);

    // source walks behind a full tracker, destination pages warm
    copies.delete();
    copies.push_back(copy(gs, S + 48'h0000_8A08, gd, D + 48'h0040, 28672));
    loaded_walk_phase("source walks, tracker full", 0, copies, data_min, data_max, 4, 20);

    // destination walks with data reads in flight below the depth
    copies.delete();
    copies.push_back(copy(gs, S + 48'h0010, gd, D + 48'h0001_8E00, 28672));
    loaded_walk_phase("destination walks, latency below the depth", 1, copies, 8, 16, 0, 4);

    note($sformatf("%0d walks started with the tracker full", loaded_full_walks));
    $display("FIGURE walk_step_cycles_loaded %0d", loaded_step_max);
  endtask

  // ----------------------------------------------------------------------------
  // Basic copies
  // ----------------------------------------------------------------------------

  task automatic test_basic();
    localparam bit [47:0] S = 48'h0000_1000_0000;
    localparam bit [47:0] D = 48'h0000_2000_0000;
    localparam bit [47:0] O = 48'h0000_3000_0000;
    int         gs;
    int         gd;
    int         go;
    int         lengths[5] = '{0, 1, 63, 64, 65};
    int         offsets[5][2] = '{'{0, 0}, '{8, 0}, '{0, 8}, '{63, 1}, '{1, 63}};
    bit [47:0]  dst_next;
    int         reads_before;
    Desc        first;
    Desc        second;
    bit [7:0]   old_b[1024];
    watchdog_ns = 300000;
    start_up();
    set_full_rate(16);
    gs = Sim::new_guest(16'h0031);
    gd = Sim::new_guest(16'h0032);
    go = Sim::new_guest(16'h0033);
    Sim::map_region(gs, S, 65536, PAGE_4K, PAGE_4K);
    Sim::map_region(gd, D, 65536, PAGE_2M, PAGE_4K);
    Sim::map_region(go, O, 16384, PAGE_4K, PAGE_2M);
    Sim::map_region(gs, 48'hFFFF_FFFF_F000, 4096, PAGE_4K, PAGE_4K);
    Sim::map_region(gs, 48'h0000_0000_0000, 4096, PAGE_4K, PAGE_4K);

    // short lengths at several alignments, back to back
    dst_next = D;
    for (int o = 0; o < 5; o++)
      for (int l = 0; l < 5; l++) begin
        submit(copy(gs, S + 48'(512 * (5 * o + l) + offsets[o][0]), gd,
                    dst_next + 48'(offsets[o][1]), lengths[l]));
        dst_next = dst_next + 256;
      end
    wait_idle(20000, "short copies");

    // head-only copy reads exactly one source line
    reads_before = data_ar_total;
    run_copy(gs, S + 48'h0FC8, gd, D + 48'h4000, 56);
    if (data_ar_total - reads_before != 1)
      fail($sformatf("head-only copy made %0d source reads, expected 1",
                     data_ar_total - reads_before));

    // page crossings and longer unaligned copies
    submit(copy(gs, S + 48'h0FF0, gd, D + 48'h5F10, 8392));
    submit(copy(gs, S + 48'h3011, gd, D + 48'h802D, 20000));
    submit(copy(gs, S + 48'h8000, gd, D + 48'hE000, 4096));
    wait_idle(40000, "page crossings");

    // overlap, destination below the source: the source as it was
    run_copy(go, O + 48'h1000 + 200, go, O + 48'h1000 + 72, 3000);

    // overlap, destination above the source: overlapping bytes undefined
    begin
      Desc d = copy(go, O + 48'h3000, go, O + 48'h3000 + 100, 1000);
      d.undefined_low  = 100;
      d.undefined_high = 1000;
      submit(d);
      wait_idle(20000, "overlap above");
    end

    // two descriptors write one line in queue order
    first  = copy(gs, S + 48'h8000, gd, D + 48'h7000, 64);
    second = copy(gs, S + 48'h9010, gd, D + 48'h7010, 32);
    submit(first);
    submit(second);
    wait_idle(20000, "later wins");
    for (int k = 0; k < 64; k++) begin
      bit [7:0] want = (k >= 16 && k < 48) ? Sim::mem_byte(Sim::translate(gs, S + 48'h9010 + 48'(k - 16)))
                                            : Sim::mem_byte(Sim::translate(gs, S + 48'h8000 + 48'(k)));
      bit [7:0] seen = Sim::mem_byte(Sim::translate(gd, D + 48'h7000 + 48'(k)));
      if (seen != want) begin
        fail($sformatf("line written twice: byte %0d is %h, expected %h", k, seen, want));
        break;
      end
    end

    // A to B, then B to C: not ordered, each final record after its last B
    for (int k = 0; k < 1024; k++)
      old_b[k] = Sim::mem_byte(Sim::translate(gd, D + 48'h8000 + 48'(k)));
    first  = copy(gs, S + 48'hA000, gd, D + 48'h8000, 1024);
    second = copy(gd, D + 48'h8000, gd, D + 48'h9000, 1024);
    second.check_data = 0;
    submit(first);
    submit(second);
    wait_idle(20000, "A to B to C");
    for (int k = 0; k < 1024; k++) begin
      bit [7:0] seen  = Sim::mem_byte(Sim::translate(gd, D + 48'h9000 + 48'(k)));
      bit [7:0] fresh = Sim::mem_byte(Sim::translate(gs, S + 48'hA000 + 48'(k)));
      if (seen != old_b[k] && seen != fresh) begin
        fail($sformatf("B to C: byte %0d is %h, neither old %h nor new %h", k, seen, old_b[k],
                       fresh));
        break;
      end
    end

    // malformed descriptors, then a normal one
    submit_malformed(2, 1, 16'h1234);
    submit_malformed(1, 0, 16'h4321);
    submit_malformed(3, 2, 16'h0BAD);
    submit_malformed(6, 5, 16'h5678);
    submit(copy(gs, S + 48'h100, gd, D + 48'hA000, 300));
    wait_idle(20000, "malformed");

    // addresses wrap at 2^48
    run_copy(gs, 48'hFFFF_FFFF_FFE0, gd, D + 48'hB000, 128);

    // random short copies, back to back
    for (int k = 0; k < 16; k++) begin
      bit [31:0] len = $urandom_range(3000, 1);
      bit [47:0] src = S + 48'($urandom_range(65536 - 3001));
      bit [47:0] dst = D + 48'h0001_0000 - 48'(4096 * (k + 1)) + 48'($urandom_range(63));
      submit(copy(gs, src, gd, dst, len));
      if (k % 4 == 3)
        wait_idle(40000, "random short copies");
    end
    wait_idle(40000, "random short copies");
  endtask

  // ----------------------------------------------------------------------------
  // Backpressure, out-of-order return, latency above the tracker depth
  // ----------------------------------------------------------------------------

  task automatic stall_batch(int gs, bit [47:0] s, int gd, bit [47:0] d, int count);
    for (int k = 0; k < count; k++) begin
      bit [31:0] len = $urandom_range(6000, 1);
      submit(copy(gs, s + 48'(k * 8192 + $urandom_range(63)), gd,
                  d + 48'(k * 8192 + $urandom_range(63)), len));
    end
    wait_idle(200000, "stall batch");
  endtask

  task automatic test_stalls();
    localparam bit [47:0] S = 48'h0000_1100_0000;
    localparam bit [47:0] D = 48'h0000_2200_0000;
    int  gs;
    int  gd;
    real rate_at[2];
    int  latencies[2] = '{48, 64};
    watchdog_ns = 400000;
    start_up();
    gs = Sim::new_guest(16'h0041);
    gd = Sim::new_guest(16'h0042);
    Sim::map_region(gs, S, 16 * 8192, PAGE_4K, PAGE_4K);
    Sim::map_region(gd, D, 16 * 8192, PAGE_4K, PAGE_2M);

    set_stalls(25, 1, 40);
    stall_batch(gs, S, gd, D, 8);
    set_stalls(10, 16, 70);
    stall_batch(gs, S, gd, D, 8);
    set_stalls(50, 1, 8);
    b_latency_max = 6;
    stall_batch(gs, S, gd, D, 4);
    b_latency_max = 2;

    // full rate above the tracker depth, on warm translations
    set_full_rate(8);
    for (int n = 0; n < 4; n++)
      submit(copy(gs, S + 48'(n * 16384) + 8, gd, D + 48'(n * 16384), 16384));
    wait_idle(100000, "warm pass");
    for (int k = 0; k < 2; k++) begin
      set_full_rate(latencies[k]);
      start_measure();
      for (int n = 0; n < 4; n++)
        submit(copy(gs, S + 48'(n * 16384) + 8, gd, D + 48'(n * 16384), 16384));
      wait_idle(100000, "latency above depth");
      measure_on = 0;
      rate_at[k] = rate();
      note($sformatf("read latency %0d: %0.4f lines per cycle", latencies[k], rate_at[k]));
    end
    if (rate_at[1] >= 0.993)
      fail($sformatf("rate %0.4f at latency 64 does not fall below full rate", rate_at[1]));
  endtask

  // ----------------------------------------------------------------------------
  // Translation faults
  // ----------------------------------------------------------------------------

  int fault_guest_next = 16'h0500;

  // Maps two adjacent pages A and B on a fresh guest so that B's entry at
  // the level under test is its own. Returns the VA of page A.
  function automatic bit [47:0] fault_layout(int guest, int stage, int level, int gsize,
                                             int nsize);
    bit [47:0] va_a;
    if (stage == 0) begin
      bit [47:0] boundary = (48'd3) << (12 + 9 * level);
      va_a = boundary - 48'h1000;
      Sim::map_region(guest, va_a, 4096, PAGE_4K, PAGE_4K);
      Sim::map_region(guest, boundary, 4096, gsize, nsize);
    end else begin
      bit [47:0] gpa_a = 48'h0080_0000_0000;
      bit [47:0] gpa_b = gpa_a + (48'd1 << (12 + 9 * level));
      va_a = 48'h0000_0070_0000;
      Sim::guest_map(guest, va_a, gpa_a, PAGE_4K, PTE_RW);
      Sim::nested_cover(guest, gpa_a, 4096, PAGE_4K, PTE_RW);
      Sim::guest_map(guest, va_a + 48'h1000, gpa_b, PAGE_4K, PTE_RW);
      Sim::nested_cover(guest, gpa_b, 4096, nsize, PTE_RW);
    end
    return va_a;
  endfunction

  // kind 0: V cleared, 1: R or W cleared, 2: PS set at level 3, 3: nested
  // entry of B's level-0 guest table cleared
  task automatic fault_case(bit side, int stage, int level, int kind, bit abort, int shift);
    int        faulty = Sim::new_guest(16'(fault_guest_next++));
    int        other  = Sim::new_guest(16'(fault_guest_next++));
    bit [47:0] va_a;
    bit [47:0] va_b;
    bit [47:0] slot;
    bit [63:0] old;
    bit [47:0] other_va = 48'h0000_0050_0000;
    int        gsize = PAGE_4K;
    int        nsize = PAGE_4K;
    int        so = (shift == 1) ? 8 : 0;
    int        dofs = (shift == 2) ? 8 : 0;
    Desc       d;
    Desc       behind;
    if (kind == 1 && stage == 0)
      gsize = level;
    if (kind == 1 && stage == 1)
      nsize = level;
    va_a = fault_layout(faulty, stage == 2 ? 0 : stage, level, gsize, nsize);
    va_b = (stage == 0 || stage == 2) ? (48'd3) << (12 + 9 * level) : va_a + 48'h1000;
    Sim::map_region(other, other_va, 8192, PAGE_4K, PAGE_4K);
    if (kind == 3)
      slot = Sim::entry_slot(faulty, va_b, 1, 0, 0);
    else
      slot = Sim::entry_slot(faulty, va_b, stage, level);
    old = Sim::rd64(slot);
    case (kind)
      0: Sim::wr64(slot, old & ~64'(PTE_V));
      1: Sim::wr64(slot, old & ~64'(side == 0 ? PTE_R : PTE_W));
      2: Sim::wr64(slot, old | 64'(PTE_PS));
      default: Sim::wr64(slot, old & ~64'(PTE_V));
    endcase
    if (side == 0)
      d = copy(faulty, va_b - 48'd384 + 48'(so), other, other_va + 48'(dofs), 768);
    else
      d = copy(other, other_va + 48'(so), faulty, va_b - 48'd384 + 48'(dofs), 768);
    behind = copy(other, other_va + 48'h1000, other, other_va + 48'h1800, 200);
    submit(d);
    submit(behind);
    if (d.fault_line < 0)
      fail($sformatf("bench: fault case side %0d stage %0d level %0d kind %0d has no fault",
                     side, stage, level, kind));
    wait_halt(20000, $sformatf("fault side %0d stage %0d level %0d kind %0d", side, stage, level,
                               kind));
    if (halted_desc == null)
      return;
    note($sformatf("fault side %0d stage %0d level %0d kind %0d: status %0d at line %0d, done %0d",
                   side, stage, level, kind, d.fault_status, d.fault_line, d.fault_done));
    Sim::wr64(slot, old);
    if (abort)
      abort_halted();
    else
      resume_halted();
    wait_idle(20000, "after the fault");
  endtask

  task automatic test_faults();
    int count = 0;
    watchdog_ns = 400000;
    start_up();
    set_full_rate(6);
    for (int side = 0; side < 2; side++)
      for (int stage = 0; stage < 2; stage++)
        for (int level = 3; level >= 0; level--)
          for (int kind = 0; kind < 2; kind++) begin
            if (kind == 1 && level == 3)
              continue;
            fault_case(side[0], stage, level, kind, count % 4 == 3, count % 3);
            count++;
          end
    fault_case(0, 0, 3, 2, 0, 0);
    fault_case(1, 0, 3, 2, 1, 1);
    fault_case(0, 0, 1, 3, 0, 2);
    fault_case(1, 0, 2, 3, 0, 0);

    // both sides fault on one line: the source is reported
    begin
      int        source = Sim::new_guest(16'(fault_guest_next++));
      int        dest   = Sim::new_guest(16'(fault_guest_next++));
      bit [47:0] va_s   = fault_layout(source, 0, 0, PAGE_4K, PAGE_4K);
      bit [47:0] va_d   = fault_layout(dest, 0, 0, PAGE_4K, PAGE_4K);
      bit [47:0] slot_s = Sim::entry_slot(source, va_s + 48'h1000, 0, 0);
      bit [47:0] slot_d = Sim::entry_slot(dest, va_d + 48'h1000, 0, 0);
      bit [63:0] old_s  = Sim::rd64(slot_s);
      bit [63:0] old_d  = Sim::rd64(slot_d);
      Desc       d;
      Sim::wr64(slot_s, old_s & ~64'(PTE_V));
      Sim::wr64(slot_d, old_d & ~64'(PTE_W));
      d = copy(source, va_s + 48'h1000 - 48'd256, dest, va_d + 48'h1000 - 48'd256, 512);
      submit(d);
      if (d.fault_side != 0)
        fail("bench: both-sides case does not pick the source");
      wait_halt(20000, "both sides");
      if (halted_desc != null) begin
        Sim::wr64(slot_s, old_s);
        resume_halted();
        wait_halt(20000, "destination after the source");
        if (halted_desc != null) begin
          Sim::wr64(slot_d, old_d);
          resume_halted();
        end
        wait_idle(20000, "both sides");
      end
    end
    apb_expect(REG_FAULT_STATUS, 32'h0, 32'h8000_0000, "FAULT_STATUS after the faults");
    note($sformatf("%0d fault records checked", fault_records));
  endtask

  // ----------------------------------------------------------------------------
  // Read, walk and write errors
  // ----------------------------------------------------------------------------

  task automatic test_errors();
    localparam bit [47:0] S = 48'h0000_1300_0000;
    localparam bit [47:0] D = 48'h0000_2300_0000;
    localparam int RESUME_READ_EDGE = 18;
    int        gs;
    int        gd;
    bit [41:0] line;
    Desc       d;
    watchdog_ns = 300000;
    start_up();
    set_full_rate(32);
    gs = Sim::new_guest(16'h0061);
    gd = Sim::new_guest(16'h0062);
    Sim::map_region(gs, S, 65536, PAGE_4K, PAGE_4K);
    Sim::map_region(gd, D, 65536, PAGE_4K, PAGE_4K);

    // source read error mid-copy, resumed
    line = Sim::translate(gs, S + 48'h1040) >> 6;
    Sim::read_error[line] = 1;
    d = copy(gs, S + 48'h0008, gd, D, 8192);
    submit(d);
    wait_halt(20000, "read error");
    Sim::read_error.delete();
    if (halted_desc != null)
      resume_halted();
    wait_idle(20000, "read error");

    // write address held back for lines that a later read error forbids:
    // lines 10 to 40 hit the TLB, read latency 32, source line 10 fails
    run_copy(gs, S + 48'h4000, gd, D + 48'h4000, 64 * 41);
    line = Sim::translate(gs, S + 48'h4000 + 48'd640) >> 6;
    Sim::read_error[line] = 1;
    d = copy(gs, S + 48'h4000, gd, D + 48'h4000, 64 * 41);
    submit(d);
    wait_halt(20000, "read error with hits");
    Sim::read_error.delete();
    if (halted_desc != null) begin
      if (d.fault_line != 10)
        fail($sformatf("bench: read error expected on line 10, planned on %0d", d.fault_line));
      resume_halted();
    end
    wait_idle(20000, "read error with hits");

    // read error, then abort; the next descriptor proceeds
    line = Sim::translate(gs, S + 48'h6000) >> 6;
    Sim::read_error[line] = 1;
    submit(copy(gs, S + 48'h5F00, gd, D + 48'h6000, 1024));
    submit(copy(gs, S + 48'h7000, gd, D + 48'h7000, 512));
    wait_halt(20000, "read error abort");
    Sim::read_error.delete();
    if (halted_desc != null)
      abort_halted();
    wait_idle(20000, "read error abort");

    // read errors on 64 successive steps, so that each line buffer slot
    // carries an error once: a two-line copy fails on its second line and
    // resumes there, three steps in all
    for (int k = 0; k < 64; k++) begin
      bit [47:0] offset = 48'h0000_C000 + 48'(128 * k);
      line = Sim::translate(gs, S + offset + 48'd64) >> 6;
      Sim::read_error[line] = 1;
      submit(copy(gs, S + offset, gd, D + offset, 128));
      wait_halt(20000, "read error sweep");
      Sim::read_error.delete();
      if (halted_desc == null)
        break;
      resume_halted(k % 16 == 0);
      wait_idle(20000, "read error sweep");
    end

    // resume latency on a translation hit, alone and with a descriptor's
    // beats arriving at each offset around the resume
    for (int k = -1; k < 10; k++) begin
      bit [47:0] offset = 48'h0000_E000 + 48'(128 * (k + 1));
      Desc       halted;
      int        latency;
      line = Sim::translate(gs, S + offset + 48'd64) >> 6;
      Sim::read_error[line] = 1;
      halted = copy(gs, S + offset, gd, D + offset, 128);
      submit(halted);
      wait_halt(20000, "resume latency");
      Sim::read_error.delete();
      if (halted_desc == null)
        break;
      wait_status(STATUS_HALTED | STATUS_PENDING, STATUS_HALTED, 50, "halt before resume");
      Desc::plan(halted, halted.fault_line);
      halted.halted  = 0;
      halted_desc    = null;
      resume_address = {line, 6'b0};
      resume_armed   = 1;
      fork
        apb_write(REG_COMMAND, COMMAND_RESUME);
        if (k >= 0) begin
          @(apb_ended);
          repeat (k) @(posedge clk);
          #(0.2ns);
          submit(copy(gs, S + 48'h0000_F800, gd, D + 48'h0000_F800, 256));
        end
      join
      wait_idle(20000, "resume latency");
      if (resume_armed) begin
        fail($sformatf("resume with beats at offset %0d: no read of the resumed line", k));
        resume_armed = 0;
        continue;
      end
      latency = int'(resume_edge - apb_end_cycle);
      if (k < 0 ? latency != RESUME_READ_EDGE : latency > RESUME_READ_EDGE + 1)
        fail($sformatf("resume with beats at offset %0d: read on AR from edge %0d, expected %0d%s",
                       k, latency, RESUME_READ_EDGE, k < 0 ? "" : " or one later"));
    end

    // walk errors on a guest entry and on a nested entry of fresh guests
    for (int k = 0; k < 4; k++) begin
      int        fresh = Sim::new_guest(16'h0070 + 16'(k));
      bit [47:0] va    = 48'h0000_0040_0000;
      bit [47:0] slot;
      Sim::map_region(fresh, va, 8192 + 2 * 1024 * 1024, PAGE_4K, PAGE_4K);
      case (k)
        0: slot = Sim::entry_slot(fresh, va + 48'h20_0000, 0, 0);
        1: slot = Sim::entry_slot(fresh, va + 48'h20_0000, 1, 1);
        2: slot = Sim::entry_slot(fresh, va + 48'h20_0000, 1, 0, 0);
        default: slot = Sim::entry_slot(fresh, va + 48'h20_0000, 0, 1);
      endcase
      Sim::walk_error[slot] = 1;
      if (k % 2 == 0)
        d = copy(fresh, va + 48'h20_0000 - 48'd512, gd, D + 48'h8000, 1024);
      else
        d = copy(gs, S + 48'h8000, fresh, va + 48'h20_0000 - 48'd512, 1024);
      submit(d);
      wait_halt(40000, $sformatf("walk error %0d", k));
      Sim::walk_error.delete();
      if (halted_desc != null)
        resume_halted();
      wait_idle(40000, $sformatf("walk error %0d", k));
    end
    if (walk_errors_returned == 0)
      fail("no walk read returned an error");

    // write error: imprecise, reported in the final record only
    line = Sim::translate(gd, D + 48'hA000 + 48'd320) >> 6;
    Sim::write_error[line] = 1;
    submit(copy(gs, S + 48'hA000, gd, D + 48'hA000, 20 * 64));
    submit(copy(gs, S + 48'hB000, gd, D + 48'hB000, 640));
    wait_idle(20000, "write error");
    Sim::write_error.delete();
  endtask

  // ----------------------------------------------------------------------------
  // Invalidation
  // ----------------------------------------------------------------------------

  // Points the nested leaf of a destination page to a new frame; returns the
  // old frame's first line.
  function automatic bit [41:0] remap_page(int guest, bit [47:0] va);
    bit [47:0] gpa  = Sim::final_gpa(guest, va);
    bit [47:0] slot = Sim::nested_slot(guest, gpa, 0);
    bit [63:0] old  = Sim::rd64(slot);
    bit [47:0] frame = Sim::alloc_host(PAGE_4K, 0);
    Sim::wr64(slot, {old[63:48], frame[47:12], old[11:0]});
    return {old[47:12], 6'b0};
  endfunction

  task automatic test_invalidation();
    localparam bit [47:0] S = 48'h0000_1400_0000;
    localparam bit [47:0] D = 48'h0000_2400_0000;
    int        gs;
    int        gd;
    int        delays[6] = '{0, 400, 900, 1400, 1900, 2600};
    bit [41:0] old_line;
    watchdog_ns = 400000;
    start_up();
    set_full_rate(32);
    gs = Sim::new_guest(16'h0081);
    gd = Sim::new_guest(16'h0007);
    Sim::map_region(gs, S, 65536, PAGE_4K, PAGE_4K);
    Sim::map_region(gd, D, 8 * 65536, PAGE_4K, PAGE_4K);

    // cached page remapped and invalidated while idle
    run_copy(gs, S, gd, D, 8192);
    old_line = remap_page(gd, D + 48'h1000);
    invalidate(16'h0007);
    run_copy(gs, S + 48'h100, gd, D + 48'h1000, 4096);

    // permission removed from a cached 2 MB page, then invalidated: the
    // next copy must walk again and stop at its first line
    begin
      int        wide = Sim::new_guest(16'h0008);
      bit [47:0] slot;
      bit [63:0] old;
      Desc       d;
      Sim::map_region(wide, 48'h0000_2600_0000, 2 * 1024 * 1024, PAGE_2M, PAGE_4K);
      run_copy(gs, S, wide, 48'h0000_2600_0000 + 48'h3000, 12288);
      slot = Sim::entry_slot(wide, 48'h0000_2600_0000, 0, 1);
      old  = Sim::rd64(slot);
      Sim::wr64(slot, old & ~64'(PTE_W));
      invalidate(16'h0008);
      d = copy(gs, S, wide, 48'h0000_2600_0000 + 48'h3000, 12288);
      submit(d);
      wait_halt(20000, "wide page after invalidation");
      Sim::wr64(slot, old);
      if (halted_desc != null)
        abort_halted();
      wait_idle(20000, "wide page after invalidation");
    end

    // invalidation racing walks and lines of the same guest
    for (int t = 0; t < 6; t++) begin
      bit [47:0] base = D + 48'(65536 * (t + 1));
      bit [47:0] page = base + 48'h5000;
      Desc       d    = copy(gs, S + 48'(t * 64) + 48'd8, gd, base, 32768);
      bit [47:0] new_hpa;
      int        first_line;
      submit(d);
      wait_cycles(delays[t]);
      old_line = remap_page(gd, page);
      new_hpa  = Sim::translate(gd, page);
      first_line = int'((page - base) / 64);
      for (int j = 0; j < 64; j++)
        d.index_of[new_hpa[47:6] + 42'(j)] = first_line + j;
      invalidate(16'h0007);
      forbid_low   = old_line;
      forbid_high  = old_line + 42'd63;
      forbid_armed = 1;
      note($sformatf("trial %0d: invalidation reported done, %0d of 512 lines written", t,
                     d.responses));
      wait_idle(100000, $sformatf("invalidation trial %0d", t));
      forbid_armed = 0;
    end

    // invalidation of the source guest during its copy
    submit(copy(gs, S + 48'h8000, gd, D + 48'h8000, 16384));
    wait_cycles(300);
    invalidate(16'h0081);
    wait_idle(100000, "source invalidation");
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  longint core_release_cycle;

  // Rebuilds a guest's tables under the same ID with new frames
  task automatic renew_guest(int guest, bit [47:0] va, bit [47:0] bytes);
    Sim::nested_root[guest]      = Sim::alloc_host(PAGE_4K, 1);
    Sim::guest_table_next[guest] = 48'h0000_4000_0000;
    Sim::guest_root[guest]       = Sim::table_page(guest);
    Sim::map_region(guest, va, bytes, PAGE_4K, PAGE_4K);
  endtask

  // Delay from a rising edge of clk that makes a reset of this length end
  // between 10% and 90% of a period after an edge, so that the edge count
  // from the release never rests on a race with the clock.
  function automatic real release_delay(real length_ns);
    real delay = 0.001 * $urandom_range(900, 100) * clk_period - length_ns;
    while (delay < 0.0)
      delay = delay + clk_period;
    return delay;
  endfunction

  task automatic core_reset(real length_ns);
    #($urandom_range(1000) * 0.001 * apb_period * 1ns);
    @(posedge clk);
    #(release_delay(length_ns) * 1ns);
    rst_n = 0;
    flush_descriptors();
    #(length_ns * 1ns);
    rst_n = 1;
    @(posedge clk);
    core_release_cycle = cyc;
  endtask

  task automatic apb_reset(real length_ns);
    #($urandom_range(1000) * 0.001 * apb_period * 1ns);
    apb_presetn = 0;
    #(length_ns * 1ns);
    apb_presetn = 1;
  endtask

  task automatic both_reset(real length_ns);
    #($urandom_range(1000) * 0.001 * apb_period * 1ns);
    @(posedge clk);
    #(release_delay(length_ns) * 1ns);
    rst_n       = 0;
    apb_presetn = 0;
    flush_descriptors();
    #(length_ns * 1ns);
    rst_n       = 1;
    apb_presetn = 1;
    @(posedge clk);
    core_release_cycle = cyc;
  endtask

  // APB read in the first cycle after the APB reset ends
  task automatic first_apb_access();
    bit [31:0] rdata;
    bit        slverr;
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= 0;
    apb_paddr   <= REG_CTRL;
    @(posedge apb_pclk);
    #(drive_delay);
    apb_penable <= 1;
    do
      @(posedge apb_pclk);
    while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #(drive_delay);
    apb_psel    <= 0;
    apb_penable <= 0;
    if (rdata != 32'h1 || slverr)
      fail($sformatf("first APB read after reset: CTRL %h PSLVERR %b, expected 1", rdata, slverr));
  endtask

  // The copy and a command after a reset
  task automatic check_recovery(int gs, bit [47:0] s, int gd, bit [47:0] d, string what);
    repeat (6) @(posedge apb_pclk);
    wait_status(STATUS_CORE_RESET | STATUS_INIT | STATUS_PENDING, 0, 400, what);
    invalidate(16'h00AA);
    run_copy(gs, s + 48'($urandom_range(4000)), gd, d + 48'($urandom_range(63)),
             $urandom_range(2000, 1), 40000);
  endtask

  task automatic test_resets();
    localparam bit [47:0] S = 48'h0000_1500_0000;
    localparam bit [47:0] D = 48'h0000_2500_0000;
    int        gs;
    int        gd;
    Desc       d;
    real       length = reset_length();
    watchdog_ns = 400000;
    start_up();
    set_full_rate(16);
    gs = Sim::new_guest(16'h0091);
    gd = Sim::new_guest(16'h0092);
    Sim::map_region(gs, S, 65536, PAGE_4K, PAGE_4K);
    Sim::map_region(gd, D, 65536, PAGE_4K, PAGE_4K);
    run_copy(gs, S, gd, D, 16384);

    // core reset alone in mid-copy, a descriptor waiting as it ends, and the
    // same guest ID on new tables afterwards
    for (int trial = 0; trial < 3; trial++) begin
      submit(copy(gs, S + 48'h8, gd, D, 32768));
      wait_cycles($urandom_range(1500, 20));
      fork
        core_reset(length);
      join_none
      wait (rst_n === 1'b0);
      renew_guest(gs, S, 65536);
      d = copy(gs, S + 48'h40, gd, D + 48'h1000, 4096);
      wait (rst_n === 1'b1);
      submit(d);
      wait_status(STATUS_INIT, STATUS_INIT, 20, "INIT after a core reset");
      wait_idle(40000, "copy after core reset");
      if (d.first_beat_cycle - core_release_cycle < 256)
        fail($sformatf("command beat taken %0d cycles after the core reset ended",
                       d.first_beat_cycle - core_release_cycle));
    end

    // APB reset alone in each cycle of a command transfer, copy running
    for (int k = 0; k < 8; k++) begin
      submit(copy(gs, S + 48'h2000, gd, D + 48'h4000, 16384));
      apb_write(REG_INVAL_GID, 32'h0000_5A5A);
      command(COMMAND_INVALIDATE);
      repeat (k) @(posedge apb_pclk);
      apb_reset(length);
      first_apb_access();
      apb_expect(REG_INVAL_GID, 32'h0, 32'hFFFFFFFF, "INVAL_GID after APB reset");
      wait_idle(40000, "copy across an APB reset");
      check_recovery(gs, S, gd, D, "after an APB reset");
    end

    // APB reset while the core carries out an invalidation that waits for
    // slow write responses: the command stays pending and blocks another
    b_gap         = 90;
    b_latency_max = 40;
    submit(copy(gs, S + 48'h2000, gd, D + 48'h2000, 32768));
    wait_cycles(200);
    apb_write(REG_INVAL_GID, 32'h0000_0092);
    command(COMMAND_INVALIDATE);
    repeat (4) @(posedge apb_pclk);
    apb_reset(length);
    first_apb_access();
    apb_expect(REG_STATUS, STATUS_PENDING, STATUS_PENDING, "COMMAND_PENDING after an APB reset");
    apb_write(REG_COMMAND, COMMAND_INVALIDATE, 1);
    wait_status(STATUS_PENDING, 0, 2000, "invalidation across an APB reset");
    wait_idle(200000, "invalidation across an APB reset");
    b_gap         = 0;
    b_latency_max = 2;

    // core reset alone in each cycle of a command transfer
    for (int k = 0; k < 8; k++) begin
      apb_write(REG_INVAL_GID, 32'h0000_0091);
      command(COMMAND_INVALIDATE);
      repeat (k) @(posedge apb_pclk);
      core_reset(length);
      apb_expect(REG_INVAL_GID, 32'h91, 32'hFFFFFFFF, "INVAL_GID kept over a core reset");
      check_recovery(gs, S, gd, D, "after a core reset");
    end

    // both resets together, from a random point of a command transfer
    for (int k = 0; k < 6; k++) begin
      submit(copy(gs, S + 48'h3000, gd, D + 48'h6000, 8192));
      command(COMMAND_INVALIDATE);
      repeat ($urandom_range(k)) @(posedge apb_pclk);
      both_reset(length);
      first_apb_access();
      check_recovery(gs, S, gd, D, "after both resets");
    end

    // a long core reset: STATUS shows it and COMMAND is refused
    fork
      core_reset(400.0);
    join_none
    repeat (10) @(posedge apb_pclk);
    apb_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS in a core reset");
    apb_write(REG_COMMAND, COMMAND_INVALIDATE, 1);
    apb_expect(REG_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL in a core reset");
    wait (rst_n === 1'b1);
    check_recovery(gs, S, gd, D, "after a long core reset");

    // APB reset while halted: the syndrome reappears; core reset clears it
    for (int k = 0; k < 2; k++) begin
      bit [47:0] slot = Sim::entry_slot(gs, S + 48'h3000, 0, 0);
      bit [63:0] old  = Sim::rd64(slot);
      Desc       halted;
      Sim::wr64(slot, old & ~64'(PTE_V));
      invalidate(16'h0091);
      halted = copy(gs, S + 48'h2F00, gd, D + 48'h8000, 1024);
      submit(halted);
      wait_halt(20000, "fault before a reset");
      Sim::wr64(slot, old);
      if (halted_desc == null)
        continue;
      if (k == 0) begin
        apb_reset(length);
        first_apb_access();
        resume_halted();
        wait_idle(20000, "resume after an APB reset");
      end else begin
        core_reset(length);
        repeat (6) @(posedge apb_pclk);
        wait_status(STATUS_CORE_RESET | STATUS_INIT | STATUS_HALTED, 0, 400, "core reset halted");
        apb_expect(REG_FAULT_STATUS, 32'h0, 32'h8000_0000, "FAULT_STATUS after a core reset");
        check_recovery(gs, S, gd, D, "after a core reset while halted");
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // APB registers
  // ----------------------------------------------------------------------------

  task automatic test_apb();
    localparam bit [47:0] S = 48'h0000_1600_0000;
    localparam bit [47:0] D = 48'h0000_2600_0000;
    bit [11:0] unlisted[6] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h100, 12'hFFC};
    bit [11:0] read_only[6] = '{REG_ID, REG_STATUS, REG_FAULT_STATUS, REG_FAULT_ADDR_LO,
                                REG_FAULT_ADDR_HI, REG_FAULT_DONE};
    bit [31:0] rdata;
    bit        slverr;
    int        gs;
    int        gd;
    Desc       d;
    watchdog_ns = 300000;
    start_up();
    set_full_rate(16);
    gs = Sim::new_guest(16'h00A1);
    gd = Sim::new_guest(16'h00A2);
    Sim::map_region(gs, S, 65536, PAGE_4K, PAGE_4K);
    Sim::map_region(gd, D, 65536, PAGE_4K, PAGE_4K);

    // reset values
    apb_expect(REG_ID,            32'h5843_4501, 32'hFFFFFFFF, "ID");
    apb_expect(REG_CTRL,          32'h1,         32'hFFFFFFFF, "CTRL");
    apb_expect(REG_STATUS,        32'h0,         32'hFFFFFFFF, "STATUS");
    apb_expect(REG_COMMAND,       32'h0,         32'hFFFFFFFF, "COMMAND");
    apb_expect(REG_INVAL_GID,     32'h0,         32'hFFFFFFFF, "INVAL_GID");
    apb_expect(REG_FAULT_STATUS,  32'h0,         32'hFFFFFFFF, "FAULT_STATUS");
    apb_expect(REG_FAULT_ADDR_LO, 32'h0,         32'hFFFFFFFF, "FAULT_ADDR_LO");
    apb_expect(REG_FAULT_ADDR_HI, 32'h0,         32'hFFFFFFFF, "FAULT_ADDR_HI");
    apb_expect(REG_FAULT_DONE,    32'h0,         32'hFFFFFFFF, "FAULT_DONE");
    apb_expect(12'h003,           32'h5843_4501, 32'hFFFFFFFF, "ID, address bits 1:0 set");

    // write strobes
    apb_write(REG_INVAL_GID, 32'hFFFF_ABCD);
    apb_expect(REG_INVAL_GID, 32'h0000_ABCD, 32'hFFFFFFFF, "INVAL_GID");
    apb_write(REG_INVAL_GID, 32'h0000_1234, 0, 4'b0001);
    apb_expect(REG_INVAL_GID, 32'h0000_AB34, 32'hFFFFFFFF, "INVAL_GID, byte 0 written");
    apb_write(REG_INVAL_GID, 32'h0000_5600, 0, 4'b0010);
    apb_expect(REG_INVAL_GID, 32'h0000_5634, 32'hFFFFFFFF, "INVAL_GID, byte 1 written");
    apb_write(REG_INVAL_GID, 32'h0000_0000, 0, 4'b0000);
    apb_expect(REG_INVAL_GID, 32'h0000_5634, 32'hFFFFFFFF, "INVAL_GID, no strobe");
    apb_write(REG_CTRL, 32'h0, 0, 4'b0000);
    apb_expect(REG_CTRL, 32'h1, 32'hFFFFFFFF, "CTRL, no strobe");

    // PSLVERR: unlisted offsets, read-only registers, refused commands
    for (int k = 0; k < 6; k++) begin
      apb_access(0, unlisted[k], 32'h0, 4'h0, rdata, slverr);
      if (!slverr)
        fail($sformatf("read of unlisted offset %h without PSLVERR", unlisted[k]));
      apb_write(unlisted[k], 32'hFFFF_FFFF, 1);
      apb_write(read_only[k], 32'hFFFF_FFFF, 1);
    end
    apb_expect(REG_ID, 32'h5843_4501, 32'hFFFFFFFF, "ID after a write");
    apb_expect(REG_FAULT_STATUS, 32'h0, 32'hFFFFFFFF, "FAULT_STATUS after a write");
    apb_write(REG_COMMAND, 32'h0, 1);
    apb_write(REG_COMMAND, 32'h3, 1);
    apb_write(REG_COMMAND, 32'h6, 1);
    wait_status(STATUS_PENDING, 0, 10, "refused commands");

    // RESUME and ABORT while not halted do nothing
    command(COMMAND_RESUME);
    command(COMMAND_ABORT);
    wait_status(STATUS_PENDING | STATUS_HALTED, 0, 50, "resume while running");
    run_copy(gs, S, gd, D, 4096);

    // CTRL.ENABLE holds cmd_ready low
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL cleared");
    wait_cycles(20);
    d = copy(gs, S + 48'h1000, gd, D + 48'h1000, 2048);
    submit(d);
    for (int k = 0; k < 300; k++) begin
      @(posedge clk);
      if (cmd_ready)
        fail("cmd_ready high with CTRL.ENABLE 0");
      if (cmd_ready)
        break;
    end
    apb_expect(REG_STATUS, 32'h0, STATUS_BUSY, "BUSY with nothing accepted");
    apb_write(REG_CTRL, 32'h1);
    wait_idle(20000, "after enable");

    // BUSY while a descriptor is queued, COMMAND_PENDING while an
    // invalidation waits for slow write responses
    b_gap         = 90;
    b_latency_max = 40;
    submit(copy(gs, S + 48'h2000, gd, D + 48'h2000, 32768));
    wait_cycles(200);
    apb_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "BUSY during a copy");
    apb_write(REG_INVAL_GID, 32'h0000_00A2);
    apb_write(REG_COMMAND, COMMAND_INVALIDATE);
    apb_expect(REG_STATUS, STATUS_PENDING, STATUS_PENDING, "COMMAND_PENDING after a command");
    apb_write(REG_COMMAND, COMMAND_INVALIDATE, 1);
    wait_status(STATUS_PENDING, 0, 2000, "invalidation during a copy");
    wait_idle(200000, "slow responses");
    b_gap         = 0;
    b_latency_max = 2;
    wait_status(STATUS_BUSY, 0, 20, "BUSY after the copy");

    // HALTED and the fault registers, then ABORT
    begin
      bit [47:0] slot = Sim::entry_slot(gd, D + 48'h9000, 0, 0);
      bit [63:0] old  = Sim::rd64(slot);
      Sim::wr64(slot, old & ~64'(PTE_W));
      invalidate(16'h00A2);
      d = copy(gs, S + 48'h9000, gd, D + 48'h8F00, 1024);
      submit(d);
      wait_halt(20000, "APB fault");
      Sim::wr64(slot, old);
      if (halted_desc != null) begin
        wait_status(STATUS_HALTED | STATUS_BUSY, STATUS_HALTED | STATUS_BUSY, 10,
                    "STATUS while halted");
        abort_halted();
        wait_idle(20000, "abort");
        wait_status(STATUS_HALTED | STATUS_BUSY, 0, 20, "after abort");
        apb_expect(REG_FAULT_STATUS, 32'h0, 32'h8000_0000, "FAULT_STATUS after abort");
      end
    end
    run_copy(gs, S + 48'hA000, gd, D + 48'hA000, 4096);
  endtask

  // ----------------------------------------------------------------------------
  // Random mix
  // ----------------------------------------------------------------------------

  task automatic test_random();
    localparam bit [47:0] S = 48'h0000_1700_0000;
    localparam bit [47:0] D = 48'h0000_2700_0000;
    int gs[2];
    int gd[2];
    watchdog_ns = 300000;
    start_up();
    Desc::reserved_noise = 1;
    for (int k = 0; k < 2; k++) begin
      gs[k] = Sim::new_guest(16'h00B0 + 16'(k));
      gd[k] = Sim::new_guest(16'h00C0 + 16'(k));
      Sim::map_region(gs[k], S, 131072, k == 0 ? PAGE_4K : PAGE_2M, k == 0 ? PAGE_2M : PAGE_4K);
      Sim::map_region(gd[k], D, 131072, k == 0 ? PAGE_2M : PAGE_4K, PAGE_4K);
    end
    for (int batch = 0; batch < 8; batch++) begin
      int        pick   = $urandom_range(1);
      bit        inject = $urandom_range(2) == 0;
      bit [47:0] slot;
      bit [63:0] old;
      bit [31:0] len[4];
      bit [47:0] src[4];
      bit [47:0] dst[4];
      Desc       faulty;
      if ($urandom_range(1))
        set_stalls($urandom_range(40), 1, $urandom_range(60, 1));
      else
        set_full_rate($urandom_range(48, 1));
      for (int k = 0; k < 4; k++) begin
        len[k] = $urandom_range(16384);
        src[k] = S + 48'(k * 32768 + $urandom_range(16000));
        dst[k] = D + 48'(k * 32768 + $urandom_range(16000));
      end

      // the last descriptor alone runs into a page without W
      if (inject) begin
        bit [47:0] va;
        len[3] = len[3] < 128 ? 128 : len[3];
        va     = dst[3] + 48'(len[3] / 2);
        slot   = Sim::entry_slot(gd[pick], va, 0, Sim::leaf_level(gd[pick], va));
        old    = Sim::rd64(slot);
        Sim::wr64(slot, old & ~64'(PTE_W));
        invalidate(Sim::guest_id[gd[pick]]);
      end
      for (int k = 0; k < 4; k++) begin
        int dest = inject ? (k == 3 ? gd[pick] : gd[1 - pick]) : gd[$urandom_range(1)];
        Desc d = copy(gs[$urandom_range(1)], src[k], dest, dst[k], len[k]);
        submit(d);
        faulty = d;
      end
      if (inject && faulty.fault_line < 0)
        fail("bench: random fault case has no fault");
      if (inject && faulty.fault_line >= 0) begin
        wait_halt(200000, "random fault");
        Sim::wr64(slot, old);
        if (halted_desc != null) begin
          if ($urandom_range(1))
            resume_halted();
          else
            abort_halted();
        end
      end
      wait_idle(200000, $sformatf("random batch %0d", batch));
      if ($urandom_range(3) == 0)
        invalidate(Sim::guest_id[gs[$urandom_range(1)]]);
    end
  endtask
