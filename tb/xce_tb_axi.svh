// ==============================================================================
// xce_tb_axi.svh : AXI4 memory, completion monitor and port checks
// ==============================================================================

  // ----------------------------------------------------------------------------
  // Settings of the far side, in percent of cycles for the drops
  // ----------------------------------------------------------------------------

  int latency_min      = 32;
  int latency_max      = 32;
  int walk_latency_min = -1;
  int walk_latency_max = -1;
  bit out_of_order     = 0;
  int ar_drop          = 0;
  int r_gap            = 0;
  int aw_drop          = 0;
  int w_drop           = 0;
  int b_gap            = 0;
  int cpl_drop         = 0;
  int b_latency_max    = 2;
  bit exokay           = 0;
  bit noise            = 0;

  function automatic bit chance(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  // ----------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------

  typedef struct {
    bit [6:0]   id;
    bit [47:0]  address;
    longint     due;
    bit [511:0] data;
    bit [1:0]   resp;
  } read_t;

  read_t  reads[$];
  read_t  r_current;
  bit     r_holding;
  bit     data_id_busy [64];
  int     data_ar_total = 0;
  int     walk_ar_total = 0;
  int     walk_errors_returned = 0;
  int     read_errors_returned = 0;
  bit     ar_waiting;

  // figures
  bit     probe_armed     = 0;
  longint probe_edge      = -1;
  bit     walk_measure    = 0;
  bit     walk_r_pending [2];
  longint walk_r_cycle   [2];
  int     walk_step_max   = -1;
  int     walk_side       = -1;
  int     walk_steps      = 0;

  // steps across walks, with the data reads in flight
  bit     walk_last_entry     [bit [47:0]];
  int     data_in_flight      = 0;
  int     data_in_flight_peak = 0;
  int     walk_r_load         [2];
  int     step_log_cycles     [$];
  int     step_log_load       [$];
  int     walk_start_load     [$];

  // resumed read, and walk reads of each side
  bit        resume_armed     = 0;
  bit [47:0] resume_address;
  longint    resume_edge;
  int        walk_reads   [2] = '{0, 0};

  // Reads of one guest entry that every walk of a case reads exactly once,
  // so that they count the walks.
  int        entry_reads  [2] = '{0, 0};
  bit [47:0] counted_entry[2] = '{48'h1, 48'h1};

  function automatic void accept_read();
    read_t     entry;
    bit [47:0] address = m_axi_araddr;
    bit [6:0]  id      = m_axi_arid;
    if (m_axi_arlen != 0 || m_axi_arburst != 2'd1 || m_axi_arcache != 4'b0011
        || m_axi_arprot != 3'b010)
      fail($sformatf("AR %h: len %0d burst %0d cache %b prot %b", address, m_axi_arlen,
                     m_axi_arburst, m_axi_arcache, m_axi_arprot));
    entry.id      = id;
    entry.address = address;
    entry.data    = Sim::mem_line(address[47:6]);
    entry.resp    = exokay && chance(50) ? 2'b01 : 2'b00;
    if (!id[6]) begin
      data_ar_total++;
      if (m_axi_arsize != 3'd6 || address[5:0] != 0)
        fail($sformatf("data AR %h: size %0d, expected 6 and a line address", address,
                       m_axi_arsize));
      if (data_id_busy[id[5:0]])
        fail($sformatf("data AR %h reuses ARID %h while it is outstanding", address, id));
      data_id_busy[id[5:0]] = 1;
      data_in_flight++;
      if (data_in_flight > data_in_flight_peak)
        data_in_flight_peak = data_in_flight;
      if (Sim::read_error.exists(address[47:6])) begin
        entry.resp = 2'b10;
        read_errors_returned++;
      end
    end else begin
      walk_ar_total++;
      walk_reads[id[0]]++;
      if (address == counted_entry[id[0]])
        entry_reads[id[0]]++;
      if (id[5:1] != 0 || m_axi_arsize != 3'd3 || address[2:0] != 0)
        fail($sformatf("walk AR %h: ARID %b size %0d", address, id, m_axi_arsize));
      if (walk_side >= 0 && id[0] != walk_side[0])
        fail($sformatf("walk AR %h: ARID %b while only side %0d walks", address, id, walk_side));
      if (Sim::walk_error.exists(address)) begin
        entry.resp = chance(50) ? 2'b10 : 2'b11;
        walk_errors_returned++;
      end
    end
    if (id[6] && walk_latency_max >= 0)
      entry.due = cyc + $urandom_range(walk_latency_max, walk_latency_min);
    else
      entry.due = cyc + $urandom_range(latency_max, latency_min);
    reads.push_back(entry);
  endfunction

  function automatic int pick_read();
    int candidates[$];

    // Walk reads with a latency of their own go ahead of data beats that are
    // due, so that they return at that latency.
    if (walk_latency_max >= 0)
      for (int k = 0; k < reads.size(); k++)
        if (reads[k].id[6] && reads[k].due <= cyc + 1)
          return k;
    for (int k = 0; k < reads.size(); k++) begin
      bit older = 0;
      if (reads[k].due > cyc + 1)
        continue;
      for (int m = 0; m < k; m++)
        if (reads[m].id == reads[k].id)
          older = 1;
      if (older)
        continue;
      candidates.push_back(k);
      if (!out_of_order)
        break;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      r_holding      = 0;
      ar_waiting     = 0;
      walk_r_pending = '{0, 0};
      data_in_flight = 0;
      for (int i = 0; i < 64; i++)
        data_id_busy[i] = 0;
      m_axi_rvalid  <= 0;
      m_axi_arready <= 0;
    end else begin

      // new requests, for the figures
      if (m_axi_arvalid && !ar_waiting) begin
        if (!m_axi_arid[6] && probe_armed) begin
          probe_edge  = cyc - 1;
          probe_armed = 0;
        end
        if (!m_axi_arid[6] && resume_armed && m_axi_araddr == resume_address) begin
          resume_edge  = cyc;
          resume_armed = 0;
        end
        if (m_axi_arid[6] && walk_r_pending[m_axi_arid[0]]) begin
          int step;
          step = int'((cyc - 1) - walk_r_cycle[m_axi_arid[0]]);
          if (walk_measure) begin
            walk_steps++;
            if (step > walk_step_max)
              walk_step_max = step;
            step_log_cycles.push_back(step);
            step_log_load.push_back(walk_r_load[m_axi_arid[0]]);
          end
          walk_r_pending[m_axi_arid[0]] = 0;
        end else if (m_axi_arid[6] && walk_measure) begin
          walk_start_load.push_back(data_in_flight);
        end
      end
      ar_waiting = m_axi_arvalid && !m_axi_arready;

      // R handshake
      if (m_axi_rvalid && m_axi_rready) begin
        if (!r_current.id[6]) begin
          data_id_busy[r_current.id[5:0]] = 0;
          data_in_flight--;
        end else begin
          walk_r_pending[r_current.id[0]] = !walk_last_entry.exists(r_current.address);
          walk_r_cycle[r_current.id[0]]   = cyc;
          walk_r_load[r_current.id[0]]    = data_in_flight;
        end
        r_holding = 0;
      end

      // AR handshake
      if (m_axi_arvalid && m_axi_arready)
        accept_read();

      // next R beat
      if (!r_holding && !chance(r_gap)) begin
        int k;
        k = pick_read();
        if (k >= 0) begin
          r_current = reads[k];
          reads.delete(k);
          r_holding = 1;
        end
      end
      m_axi_rvalid <= r_holding;
      if (r_holding) begin
        m_axi_rid   <= r_current.id;
        m_axi_rdata <= r_current.data;
        m_axi_rresp <= r_current.resp;
        m_axi_rlast <= noise ? 1'($urandom) : 1'b1;
      end else if (noise) begin
        m_axi_rid   <= 7'($urandom);
        m_axi_rdata <= {16{$urandom}};
        m_axi_rresp <= 2'($urandom);
        m_axi_rlast <= 1'($urandom);
      end
      m_axi_arready <= !chance(ar_drop);
    end
  end

  // ----------------------------------------------------------------------------
  // Write side and completion monitor
  // ----------------------------------------------------------------------------

  typedef struct {
    bit [511:0] data;
    bit [63:0]  strobe;
  } beat_t;

  typedef struct {
    write_t   entry;
    longint   due;
    bit [1:0] resp;
  } response_t;

  write_t    aw_pending[$];
  beat_t     w_pending[$];
  response_t responses[$];
  response_t b_current;
  bit        b_holding;
  bit [63:0] record_beats[$];
  bit        record_open;
  int        record_responses;
  int        record_unpaired;
  Desc       record_desc;

  // figures
  bit        trace      = $test$plusargs("trace");
  bit        measure_on = 0;
  longint    w_first    = -1;
  longint    w_last     = -1;
  int        w_count    = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_pending.delete();
      w_pending.delete();
      responses.delete();
      record_beats.delete();
      b_holding       = 0;
      record_open     = 0;
      unpaired_writes = 0;
      m_axi_bvalid  <= 0;
      m_axi_awready <= 0;
      m_axi_wready  <= 0;
      cpl_ready     <= 0;
    end else begin

      // record start, seen before this edge's write response
      if (cpl_valid && !record_open && record_beats.size() == 0) begin
        record_open      = 1;
        record_desc      = sbq.size() > 0 ? sbq[0] : null;
        record_responses = record_desc != null ? record_desc.responses : 0;
        record_unpaired  = unpaired_writes;
      end

      // record beats
      if (trace && cmd_valid && cmd_ready)
        note($sformatf("command beat %h last %b", cmd_data, cmd_last));
      if (trace && cpl_valid && cpl_ready)
        note($sformatf("record beat %h last %b", cpl_data, cpl_last));
      if (cpl_valid && cpl_ready) begin
        record_beats.push_back(cpl_data);
        if (cpl_last) begin
          if (record_desc != null && record_desc.responses != record_responses)
            fail($sformatf("descriptor %0d: record raised before %0d more write responses",
                           record_desc.seq, record_desc.responses - record_responses));
          unpaired_writes = record_unpaired;
          check_record(record_beats);
          record_beats.delete();
          record_open = 0;
        end
      end

      // B handshake
      if (m_axi_bvalid && m_axi_bready) begin
        check_response(b_current.entry, b_current.resp);
        b_holding = 0;
        b_total++;
      end

      // AW handshake
      if (m_axi_awvalid && m_axi_awready) begin
        if (m_axi_awid != 0 || m_axi_awlen != 0 || m_axi_awsize != 3'd6 || m_axi_awburst != 2'd1
            || m_axi_awcache != 4'b0011 || m_axi_awprot != 3'b010 || m_axi_awaddr[5:0] != 0)
          fail($sformatf("AW %h: id %0d len %0d size %0d burst %0d cache %b prot %b",
                         m_axi_awaddr, m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                         m_axi_awcache, m_axi_awprot));
        aw_pending.push_back(claim_write(m_axi_awaddr));
        aw_total++;
      end

      // W handshake
      if (m_axi_wvalid && m_axi_wready) begin
        beat_t beat;
        if (!m_axi_wlast)
          fail("W without WLAST");
        beat.data   = m_axi_wdata;
        beat.strobe = m_axi_wstrb;
        w_pending.push_back(beat);
        w_total++;
        if (measure_on) begin
          if (w_first < 0)
            w_first = cyc;
          w_last = cyc;
          w_count++;
        end
      end

      // pair AW with W in order
      while (aw_pending.size() > 0 && w_pending.size() > 0) begin
        response_t response;
        write_t    entry;
        beat_t     beat;
        entry = aw_pending.pop_front();
        beat  = w_pending.pop_front();
        check_write(entry, beat.data, beat.strobe);
        response.entry = entry;
        response.due   = cyc + 1 + $urandom_range(b_latency_max);
        response.resp  = Sim::write_error.exists(entry.address[47:6]) ? 2'b10 : 2'b00;
        responses.push_back(response);
      end
      unpaired_writes = aw_pending.size() + w_pending.size();

      // next B
      if (!b_holding && responses.size() > 0 && responses[0].due <= cyc + 1 && !chance(b_gap)) begin
        b_current = responses.pop_front();
        b_holding = 1;
      end
      m_axi_bvalid <= b_holding;
      m_axi_bid    <= noise ? 7'($urandom) : 7'd0;
      m_axi_bresp  <= b_holding ? b_current.resp : 2'b00;

      m_axi_awready <= !chance(aw_drop);
      m_axi_wready  <= !chance(w_drop);
      cpl_ready     <= !chance(cpl_drop);
    end
  end

  // ----------------------------------------------------------------------------
  // Port rules: payload held until the handshake, quiet ports in reset
  // ----------------------------------------------------------------------------

  bit         hold_ar;
  bit         hold_aw;
  bit         hold_w;
  bit         hold_cpl;
  bit [54:0]  held_ar;
  bit [47:0]  held_aw;
  bit [575:0] held_w;
  bit [64:0]  held_cpl;
  bit         last_beat_known  = 0;
  bit         last_beat_last;
  int         core_reset_edges = 0;
  int         core_run_edges   = 0;
  int         apb_reset_edges  = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_run_edges = 0;
      core_reset_edges++;
      hold_ar  = 0;
      hold_aw  = 0;
      hold_w   = 0;
      hold_cpl = 0;
      if (core_reset_edges >= 2 && (cmd_ready || m_axi_rready || m_axi_bready || m_axi_arvalid
                                    || m_axi_awvalid || m_axi_wvalid || cpl_valid))
        fail($sformatf("core port active in reset: cmd_ready %b rready %b bready %b arvalid %b awvalid %b wvalid %b cpl_valid %b", cmd_ready,
                       m_axi_rready, m_axi_bready, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
                       cpl_valid));
      if (core_reset_edges >= 2 && cpl_last !== 1'b0)
        fail($sformatf("cpl_last %b in a core reset", cpl_last));
      last_beat_known = core_reset_edges >= 2;
      last_beat_last  = 1'b0;
    end else begin
      core_reset_edges = 0;
      core_run_edges++;
      if (core_run_edges > 8 && (m_axi_rready !== 1'b1 || m_axi_bready !== 1'b1))
        fail($sformatf("rready %b bready %b outside reset", m_axi_rready, m_axi_bready));
      if (hold_ar && (!m_axi_arvalid || held_ar != {m_axi_arid, m_axi_araddr}))
        fail("AR dropped or changed before its handshake");
      if (hold_aw && (!m_axi_awvalid || held_aw != m_axi_awaddr))
        fail("AW dropped or changed before its handshake");
      if (hold_w && (!m_axi_wvalid || held_w != {m_axi_wstrb, m_axi_wdata}))
        fail("W dropped or changed before its handshake");
      if (hold_cpl && (!cpl_valid || held_cpl != {cpl_last, cpl_data}))
        fail("record beat dropped or changed before its handshake");
      if (cpl_valid)
        last_beat_last = cpl_last;
      else if (last_beat_known && cpl_last !== last_beat_last)
        fail($sformatf("cpl_last %b between records, expected %b", cpl_last, last_beat_last));
      hold_ar  = m_axi_arvalid && !m_axi_arready;
      hold_aw  = m_axi_awvalid && !m_axi_awready;
      hold_w   = m_axi_wvalid && !m_axi_wready;
      hold_cpl = cpl_valid && !cpl_ready;
      held_ar  = {m_axi_arid, m_axi_araddr};
      held_aw  = m_axi_awaddr;
      held_w   = {m_axi_wstrb, m_axi_wdata};
      held_cpl = {cpl_last, cpl_data};
    end
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 2 && apb_pready)
        fail("apb_pready high in APB reset");
    end else begin
      apb_reset_edges = 0;
    end
  end
