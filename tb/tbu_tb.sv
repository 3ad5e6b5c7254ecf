// Tile buffer testbench

// Filled only in a build that binds tests/domain_clock/domain_clock_probe.sv into the design
package tbu_domain_clock_pkg;
  bit attached = 1'b0;
  longint edges = 0;
endpackage

module tbu_tb;
  import tbu_reference_pkg::*;
  import tbu_stimulus_pkg::*;
  import tbu_bank_trace_pkg::*;

  // Clocks and resets
  logic gclk;
  logic hclk;
  logic grst_n;
  logic hresetn;
  real gclk_period;
  real gclk_high;
  longint gclk_cycle;

  // Fragment port
  logic frag_valid;
  logic frag_ready;
  logic [7:0] frag_quad;
  logic [127:0] frag_color;
  logic [15:0] frag_coverage;
  logic frag_tile_end;

  // Write-out port
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic [31:0] out_address;
  logic [2:0] out_kind;
  logic out_last;

  // AHB-Lite
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // Power and test
  logic msaa_power_request;
  logic msaa_power_good;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Supply model controls
  int unsigned pmic_rise_ps;
  int unsigned pmic_fall_ps;
  logic pmic_dropout;
  logic pmic_force_good;
  logic pmic_handshake;

  tbu dut (
      .gclk(gclk),
      .grst_n(grst_n),
      .frag_valid(frag_valid),
      .frag_ready(frag_ready),
      .frag_quad(frag_quad),
      .frag_color(frag_color),
      .frag_coverage(frag_coverage),
      .frag_tile_end(frag_tile_end),
      .out_valid(out_valid),
      .out_ready(out_ready),
      .out_data(out_data),
      .out_address(out_address),
      .out_kind(out_kind),
      .out_last(out_last),
      .hclk(hclk),
      .hresetn(hresetn),
      .hsel(hsel),
      .haddr(haddr),
      .htrans(htrans),
      .hwrite(hwrite),
      .hsize(hsize),
      .hburst(hburst),
      .hprot(hprot),
      .hwdata(hwdata),
      .hready(hready),
      .hreadyout(hreadyout),
      .hresp(hresp),
      .hrdata(hrdata),
      .msaa_power_request(msaa_power_request),
      .msaa_power_good(msaa_power_good),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  tbu_pmic pmic (
      .request(msaa_power_request),
      .rise_delay_ps(pmic_rise_ps),
      .fall_delay_ps(pmic_fall_ps),
      .dropout(pmic_dropout),
      .force_good(pmic_force_good),
      .handshake(pmic_handshake),
      .good(msaa_power_good)
  );

  typedef struct packed {
    bit tile_end;
    bit [7:0] quad;
    bit [127:0] color;
    bit [15:0] coverage;
    bit [15:0] tag;
    bit [15:0] tile;
    bit [3:0] touch;
    bit [3:0] reads;
    bit extension;
    bit overflow;
    bit may_hold;
  } transfer_t;

  typedef struct {
    longint accepted;
    realtime at;
    bit [7:0] quad;
    bit [3:0] touch;
    bit [3:0] reads;
    bit extension;
    bit row_clear;
    int tile;
    int label;
  } accepted_quad_t;

  typedef struct packed {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [2:0] burst;
    bit [1:0] waits;
    bit [31:0] data;
  } ahb_op_t;

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;
  localparam bit [1:0] TRANS_SEQ = 2'b11;

  tbu_reference model;
  tbu_stimulus stimulus;
  string test_name;
  string then_name;
  int errors;
  longint watchdog_ns;
  realtime watchdog_end;

  // Check enables
  bit core_checks;
  bit fabric_checks;
  bit power_checks;
  bit power_hold_expected;
  bit awaiting_good_low;

  // Sender and fragment driver
  bit sender_active;
  int sender_epoch;
  transfer_t pending[$];
  transfer_t offered;
  bit offering;
  int gap_percent;
  int transfers_accepted;
  int quads_accepted;
  int quads_sent;
  int progress;
  int release_edges;
  longint tag_first[int];
  longint tag_last[int];
  int tag_count[int];
  int offer_spacing;
  longint last_accept_cycle;

  // Acceptance record for the latency run
  bit latency_trace;
  accepted_quad_t accepted_quads[$];
  int touching_quads;

  // Write-out monitor
  int ready_percent;
  bit ready_low;
  bit ready_shuffle;
  bit beats_blocked;
  int beats_checked;
  int beats_discarded;
  int tiles_written;
  int stall_cycles;
  longint first_beat_cycle;
  longint last_flush_first;
  longint last_flush_last;
  int beat_tile;
  int beat_quad;
  int tile_complete;
  int ready_stop_tile;
  int ready_stop_index;
  bit lost_bypassed[int];

  // AHB-Lite master
  ahb_op_t ahb_ops[$];
  bit [31:0] ahb_read_data[$];
  bit ahb_lock;
  bit ahb_go;
  bit release_fabric_reset;
  bit assert_fabric_reset;
  bit release_core_at_go;
  tile_set_t apply_backlog[$];
  bit apply_worker_busy;

  // Overflow count reads checked in and after the zero window of a clear
  int window_reads;
  int count_reads;

  // Reporting

  function automatic void note(string message);
    $display("[%s] %0.1f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] %0.3f ns: %s", test_name, $realtime, message);
    if (errors >= 5) begin
      $display("[%s] stopping after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    errors++;
    $display("ERROR [%s] %0.3f ns: %s", test_name, $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Clocks

  // Count edges before the edge itself, so that every process reads the same count
  task automatic run_gclk();
    forever begin
      #(gclk_period - gclk_high);
      gclk_cycle++;
      if (grst_n !== 1'b1)
        release_edges = 0;
      else if (release_edges < 1000)
        release_edges++;
      gclk = 1'b1;
      #(gclk_high);
      gclk = 1'b0;
    end
  endtask

  // Start hclk off the gclk grid so that the edges drift against each other
  task automatic run_hclk();
    #1.37;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  endtask

  // Wait again when a second test has moved the deadline
  task automatic run_watchdog();
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    abort($sformatf("watchdog expired after %0d ns", watchdog_ns));
  endtask

  // Fragment port

  function automatic bit core_in_reset();
    return grst_n !== 1'b1 || release_edges <= 2;
  endfunction

  task automatic run_fragment_port();
    forever begin
      @(posedge gclk);

      // Check ready around a core reset
      if (core_checks) begin
        if (core_in_reset()) begin
          if (frag_ready !== 1'b0)
            fail("frag_ready is high while the core is in reset");
        end else if ($isunknown(frag_ready)) begin
          fail("frag_ready is unknown");
        end else if (release_edges == 4 && frag_ready !== 1'b1) begin
          fail("frag_ready has not risen in the cycle after the core left reset");
        end
      end

      // Retire the accepted transfer
      if (offering && frag_ready === 1'b1 && !core_in_reset()) begin
        offering = 1'b0;
        transfers_accepted++;
        progress++;
        last_accept_cycle = gclk_cycle;
        if (!offered.tile_end && latency_trace)
          record_acceptance(offered);
        // Time the count from the acceptance, which is exact only for a paced quad that cannot hold
        if (!offered.tile_end && offered.overflow)
          model.overflow_taken($realtime, gclk_period, offered.may_hold || offer_spacing < 2);
        if (!offered.tile_end) begin
          quads_accepted++;
          if (offered.tag != 0) begin
            if (!tag_count.exists(int'(offered.tag))) begin
              tag_count[int'(offered.tag)] = 0;
              tag_first[int'(offered.tag)] = gclk_cycle;
            end
            tag_count[int'(offered.tag)]++;
            tag_last[int'(offered.tag)] = gclk_cycle;
          end
        end
      end

      // Offer the next transfer or random data
      #0.1;
      if (!offering && pending.size() > 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent)
          && gclk_cycle + 1 - last_accept_cycle >= longint'(offer_spacing)) begin
        offered = pending.pop_front();
        offering = 1'b1;
      end
      frag_valid = offering;
      if (offering) begin
        frag_tile_end = offered.tile_end;
        frag_quad = offered.quad;
        frag_color = offered.color;
        frag_coverage = offered.coverage;
      end else begin
        frag_tile_end = 1'($urandom_range(1));
        frag_quad = 8'($urandom);
        frag_color = {$urandom, $urandom, $urandom, $urandom};
        frag_coverage = 16'($urandom);
      end
    end
  endtask

  // Note when a quad is taken and whether the flush of the tile before has passed its row
  function automatic void record_acceptance(transfer_t transfer);
    accepted_quad_t entry;
    int tile;
    tile = int'(transfer.tile);
    entry.accepted = gclk_cycle;
    entry.at = $realtime;
    entry.quad = transfer.quad;
    entry.touch = transfer.touch;
    entry.reads = transfer.reads;
    entry.extension = transfer.extension;
    entry.tile = tile;
    entry.label = int'(transfer.tag);
    entry.row_clear = tile_complete >= tile - 1
                   || (tile_complete == tile - 2 && beat_tile == tile - 1 && beat_quad >= 16 * int'(transfer.quad[7:4]) + 15);
    accepted_quads.push_back(entry);
    if (transfer.touch != 4'h0)
      touching_quads++;
  endfunction

  // Merge each request into the model just before it is offered, so that the
  // extension guard sees how far the previous flush has gone.
  task automatic run_sender();
    request_t request;
    transfer_t transfer;
    int epoch;
    forever begin
      while (stimulus.requests.size() == 0)
        @(posedge gclk);
      request = stimulus.requests.pop_front();
      sender_active = 1'b1;
      epoch = sender_epoch;
      while (pending.size() >= 3)
        @(posedge gclk);

      // Drop the request after a core reset
      if (epoch == sender_epoch)
        case (request.kind)
          REQUEST_OPEN: begin
            model.open_tile(request.set);
            note($sformatf("tile %0d opened: %s", model.tile_number, stimulus.set_name(request.set)));
          end
          REQUEST_QUAD: begin
            transfer.tile_end = 1'b0;
            transfer.quad = request.quad;
            transfer.color = request.color;
            transfer.coverage = model.guard_coverage(request.quad, request.color, request.coverage);
            transfer.tag = request.tag;
            transfer.tile = 16'(model.tile_number);
            model.quad_access(transfer.quad, transfer.coverage, transfer.touch, transfer.reads);
            transfer.extension = model.uses_extension(transfer.quad, transfer.color, transfer.coverage);
            transfer.may_hold = model.may_hold(transfer.quad, transfer.color, transfer.coverage);
            transfer.overflow = model.merge(transfer.quad, transfer.color, transfer.coverage);
            pending.push_back(transfer);
            quads_sent++;
          end
          default: begin
            transfer.tile_end = 1'b1;
            transfer.quad = 8'($urandom);
            transfer.color = {$urandom, $urandom, $urandom, $urandom};
            transfer.coverage = 16'($urandom);
            transfer.tag = 16'h0;
            note($sformatf("tile %0d closed, %0d beats to come", model.tile_number, model.close_tile()));
            pending.push_back(transfer);
          end
        endcase
      sender_active = 1'b0;
    end
  endtask

  task automatic wait_sent();
    while (stimulus.requests.size() > 0 || sender_active)
      @(posedge gclk);
  endtask

  // Write-out port

  function automatic bit next_ready();
    if (ready_shuffle && gclk_cycle % 64 == 0)
      case ($urandom_range(4))
        0: ready_percent = 100;
        1: ready_percent = 90;
        2: ready_percent = 50;
        3: ready_percent = 15;
        default: ready_percent = 0;
      endcase
    if (ready_low)
      return 1'b0;
    if (ready_percent >= 100)
      return 1'b1;
    return $urandom_range(99) < ready_percent;
  endfunction

  // Compare a taken beat
  function automatic void check_beat(beat_t want);
    string where;
    where = $sformatf("tile %0d beat %0d (quad %0d, kind %0d)", want.tile, want.index, want.quad, want.kind);
    if (out_address !== want.address)
      fail($sformatf("%s: out_address 0x%08h, expected 0x%08h", where, out_address, want.address));
    if (out_kind !== want.kind)
      fail($sformatf("%s: out_kind %0d, expected %0d", where, out_kind, want.kind));
    if (out_last !== want.last)
      fail($sformatf("%s: out_last %0b, expected %0b", where, out_last, want.last));
    for (int p = 0; p < 4; p++)
      if (out_data[32 * p +: 32] !== want.data[32 * p +: 32])
        fail($sformatf("%s: word %0d is 0x%08h, expected 0x%08h", where, p, out_data[32 * p +: 32], want.data[32 * p +: 32]));
  endfunction

  // Compare a taken beat of a lost tile as far as it is defined
  // Beats that left the domain before the fault are whole. After it each quad takes the
  // bypass as one beat of kind 0 whose data is not defined, and out_last closes the tile.
  function automatic void check_lost_beat(beat_t want);
    string where;
    int tile;
    tile = int'(want.tile);
    where = $sformatf("lost tile %0d beat %0d", want.tile, want.index);
    if (out_address !== want.address)
      fail($sformatf("%s: out_address 0x%08h, expected 0x%08h", where, out_address, want.address));
    if (want.bypass || want.kind == KIND_RESOLVED) begin
      if (out_kind !== KIND_RESOLVED)
        fail($sformatf("%s: out_kind %0d, expected 0 for a lost tile", where, out_kind));
    end else if (out_kind === KIND_RESOLVED) begin
      lost_bypassed[tile] = 1'b1;
    end else if (lost_bypassed.exists(tile)) begin
      fail($sformatf("%s: out_kind %0d after the tile's quads took the bypass", where, out_kind));
    end else begin
      check_beat(want);
    end
    if (want.bypass && out_last !== want.last)
      fail($sformatf("%s: out_last %0b, expected %0b", where, out_last, want.last));
    else if (want.last && out_last !== 1'b1)
      fail($sformatf("%s: the tile's last quad is sent without out_last", where));
    else if ($isunknown(out_last))
      fail($sformatf("%s: out_last is unknown", where));
  endfunction

  task automatic run_writeout_monitor();
    bit stalled;
    logic [163:0] stalled_beat;
    beat_t want;
    stalled = 1'b0;
    stalled_beat = '0;
    forever begin
      @(posedge gclk);
      if (core_checks) begin
        if (core_in_reset()) begin
          if (out_valid !== 1'b0)
            fail("out_valid is high while the core is in reset");
          stalled = 1'b0;
        end else begin
          if ($isunknown(out_valid))
            fail("out_valid is unknown");

          // Hold a stalled beat until taken
          if (stalled && (out_valid !== 1'b1 || {out_data, out_address, out_kind, out_last} !== stalled_beat))
            fail("the offered beat changed or was withdrawn before it was taken");

          if (out_valid === 1'b1 && model.expected.size() == 0) begin
            fail($sformatf("beat offered at 0x%08h with no beat expected", out_address));
          end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
            if (beats_blocked)
              fail("beat taken from a tile that must not have started");
            want = model.expected.pop_front();
            if (want.lost)
              check_lost_beat(want);
            else
              check_beat(want);
            beats_checked++;
            progress++;
            beat_tile = int'(want.tile);
            beat_quad = int'(want.quad);
            if (want.first)
              first_beat_cycle = gclk_cycle;

            // Stop taking beats after a chosen one
            if (int'(want.tile) == ready_stop_tile && int'(want.index) == ready_stop_index) begin
              ready_low = 1'b1;
              ready_stop_tile = 0;
            end

            // Close the tile, a lost one at its own out_last
            if (want.lost ? out_last === 1'b1 : want.last) begin
              if (want.lost) begin
                beats_discarded += model.drop_lost_beats(int'(want.tile));
                lost_bypassed.delete(int'(want.tile));
                note($sformatf("lost tile %0d closed by out_last at beat %0d", want.tile, want.index));
              end
              model.tile_written(int'(want.tile));
              tiles_written++;
              tile_complete = int'(want.tile);
              last_flush_first = first_beat_cycle;
              last_flush_last = gclk_cycle;
            end
          end
          if (out_valid === 1'b1 && out_ready !== 1'b1)
            stall_cycles++;
          stalled = out_valid === 1'b1 && out_ready !== 1'b1;
          stalled_beat = {out_data, out_address, out_kind, out_last};
        end
      end
      #0.1;
      out_ready = next_ready();
    end
  endtask

  // AHB-Lite slave outputs

  task automatic run_fabric_monitor();
    int reset_edges;
    reset_edges = 0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1)
        reset_edges++;
      else
        reset_edges = 0;
      if (fabric_checks) begin
        if (hresetn !== 1'b1) begin
          if (reset_edges >= 2 && (hreadyout !== 1'b1 || hrdata !== 32'h0))
            fail($sformatf("during hresetn hreadyout is %b and hrdata 0x%08h", hreadyout, hrdata));
        end else begin
          if (hreadyout !== 1'b1)
            fail("hreadyout is not 1");
          if (hresp !== 1'b0)
            fail("hresp is not OKAY");
        end
      end
    end
  endtask

  // Power request rules

  task automatic run_power_monitor();
    logic last_request;
    last_request = 1'b0;
    forever begin
      @(posedge gclk);
      if (grst_n !== 1'b1)
        awaiting_good_low = 1'b0;
      if (msaa_power_good === 1'b0)
        model.good_seen_low();
      if (power_checks) begin
        if ($isunknown(msaa_power_request))
          fail("msaa_power_request is unknown");
        if (last_request === 1'b1 && msaa_power_request === 1'b0) begin
          if (power_hold_expected)
            fail("msaa_power_request fell while POWER.REQUEST was held at 1");
          if (msaa_power_good === 1'b1)
            awaiting_good_low = 1'b1;
        end
        if (msaa_power_good !== 1'b1)
          awaiting_good_low = 1'b0;
        if (awaiting_good_low && msaa_power_request === 1'b1 && scan_mode === 1'b0)
          fail("msaa_power_request rose again before msaa_power_good fell");
      end
      last_request = msaa_power_request;
    end
  endtask

  // Overflow count clear

  // Check a read of OVERFLOW_COUNT or STATUS.OVERFLOW at the edge that ends its data phase
  // Inside the zero window of a clear the read gives zero. Where the window may have
  // closed it gives zero or the count, and after it the count, which lags the core by
  // up to three hclk cycles.
  function automatic void check_count_read(bit [11:0] address, bit [31:0] data);
    int unsigned low;
    int unsigned high;
    int unsigned value;
    string field;
    if (address == REG_OVERFLOW_COUNT) begin
      field = "OVERFLOW_COUNT";
      value = data;
    end else if (address == REG_STATUS) begin
      field = "STATUS.OVERFLOW";
      value = data[4];
    end else begin
      return;
    end
    if (model.read_hidden($realtime)) begin
      window_reads++;
      if (value != 0)
        fail($sformatf("%s reads %0d inside the zero window of a clear", field, value));
      return;
    end
    model.count_bounds($realtime - COUNT_LAG, $realtime, low, high);
    if (address == REG_STATUS) begin
      low = low != 0;
      high = high != 0;
    end
    if (!model.read_shows_count($realtime) && value == 0)
      return;
    count_reads++;
    if (value < low || value > high)
      fail($sformatf("%s reads %0d where the count is from %0d to %0d", field, value, low, high));
  endfunction

  // Take the port's writes to OVERFLOW_COUNT and the resets, and check every count read
  task automatic run_clear_monitor();
    bit write_phase;
    bit read_phase;
    bit [11:0] phase_address;
    bit fabric_in_reset;
    bit core_was_reset;
    write_phase = 1'b0;
    read_phase = 1'b0;
    phase_address = 12'h0;
    fabric_in_reset = 1'b0;
    core_was_reset = 1'b0;
    forever begin
      @(posedge hclk);

      // End the data phase
      if (read_phase)
        check_count_read(phase_address, hrdata);
      if (write_phase && phase_address == REG_OVERFLOW_COUNT && hresetn === 1'b1)
        model.clear_written($realtime);

      // Note the first edge of each reset and the release of the core
      if (hresetn !== 1'b1 && !fabric_in_reset)
        model.fabric_reset_edge($realtime);
      fabric_in_reset = hresetn !== 1'b1;
      if (grst_n !== 1'b1)
        core_was_reset = 1'b1;
      else if (core_was_reset) begin
        model.core_release_edge($realtime);
        core_was_reset = 1'b0;
      end

      // Take the address phase
      write_phase = hresetn === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1 && hwrite === 1'b1;
      read_phase = hresetn === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1 && hwrite === 1'b0;
      phase_address = {haddr[11:2], 2'b00};
    end
  endtask

  // Settle the overflow count before a register check
  // Wait until no clear can be in flight. Where a clear met overflows on their way, read
  // the count once and take it if it is one of the free outcomes.
  task automatic settle_overflow(string what);
    bit [31:0] count;
    int unsigned low;
    int unsigned high;
    while (!model.clear_idle($realtime))
      @(posedge hclk);
    if (model.settle_count($realtime))
      return;
    ahb_read(REG_OVERFLOW_COUNT, count);
    model.count_bounds($realtime, $realtime, low, high);
    if (model.resolve_count($realtime, count))
      note($sformatf("%s: OVERFLOW_COUNT %0d, where the clears leave %0d to %0d", what, count, low, high));
    else
      fail($sformatf("%s: OVERFLOW_COUNT reads %0d, where the clears leave %0d to %0d", what, count, low, high));
  endtask

  // AHB-Lite master

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = 12'($urandom);
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = $urandom;
  endtask

  function automatic ahb_op_t ahb_op(bit write, bit [11:0] address, bit [31:0] data);
    ahb_op_t op;
    op.select = 1'b1;
    op.trans = TRANS_NONSEQ;
    op.write = write;
    op.address = address;
    op.size = 3'd2;
    op.burst = 3'd0;
    op.waits = 2'd0;
    op.data = data;
    return op;
  endfunction

  // Run each batch of transfers back to back
  task automatic run_ahb_master();
    ahb_op_t previous;
    ahb_op_t current;
    bit previous_valid;
    bit current_valid;
    forever begin
      @(posedge hclk);
      if (ahb_go) begin
        ahb_read_data.delete();
        previous = '0;
        previous_valid = 1'b0;
        #0.2;
        if (release_fabric_reset) begin
          hresetn = 1'b1;
          release_fabric_reset = 1'b0;
        end
        if (release_core_at_go) begin
          grst_n = 1'b1;
          release_core_at_go = 1'b0;
        end
        while (ahb_ops.size() > 0 || previous_valid) begin
          current_valid = ahb_ops.size() > 0;
          current = current_valid ? ahb_ops.pop_front() : '0;

          // Drive this address phase and the previous data phase
          hsel = current.select;
          htrans = current.trans;
          hwrite = current.write;
          haddr = current.address;
          hsize = current.size;
          hburst = current.burst;
          hwdata = previous_valid && previous.write ? previous.data : $urandom;

          // Hold the address phase through wait states
          if (previous_valid && previous.waits != 0) begin
            hready = 1'b0;
            repeat (previous.waits) begin
              @(posedge hclk);
              #0.2;
            end
            hready = 1'b1;
          end
          @(posedge hclk);
          if (previous_valid && !previous.write && previous.select && previous.trans[1])
            ahb_read_data.push_back(hrdata);
          previous = current;
          previous_valid = current_valid;
          #0.2;
        end
        ahb_idle();
        if (assert_fabric_reset) begin
          hresetn = 1'b0;
          assert_fabric_reset = 1'b0;
        end
        ahb_go = 1'b0;
      end
    end
  endtask

  // Take the bus before queueing transfers
  task automatic ahb_acquire();
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_run();
    ahb_go = 1'b1;
    while (ahb_go)
      #0.1;
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, address, data));
    ahb_run();
    if (hresetn === 1'b1)
      model.write_register(address, data);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b0, address, 32'h0));
    ahb_run();
    data = ahb_read_data.size() > 0 ? ahb_read_data[0] : 32'hDEAD_BEEF;
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] want, string what);
    bit [31:0] got;
    ahb_read(address, got);
    if (got !== want)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, got, want));
  endtask

  function automatic bit msaa_busy();
    return model.msaa_outstanding();
  endfunction

  // Compare every register at a quiet point
  task automatic check_registers(string what);
    bit [11:0] address;
    settle_overflow(what);
    model.power_settle(model.request_register, msaa_power_good, msaa_busy());
    for (int r = 0; r < 8; r++) begin
      address = 12'(4 * r);
      expect_register(address, model.read_register(address, msaa_power_good), what);
    end
    if (msaa_power_request !== model.power_request_output())
      fail($sformatf("%s: msaa_power_request is %b in state %s", what, msaa_power_request, power_state_name(model.power_state)));
    note($sformatf("%s: registers match, power %s, %0d sets queued, %0d overflow quads", what,
                   power_state_name(model.power_state), model.sets_queued(), model.overflow_count));
  endtask

  task automatic check_status(string what);
    settle_overflow(what);
    model.power_settle(model.request_register, msaa_power_good, msaa_busy());
    expect_register(REG_STATUS, model.status_word(msaa_power_good), what);
    note($sformatf("%s: STATUS 0x%08h matches the model, power %s", what, model.status_word(msaa_power_good),
                   power_state_name(model.power_state)));
  endtask

  // Poll STATUS for a power state
  task automatic wait_power_state(bit [2:0] state, string what);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[2:0] == state)
        break;
      if ($realtime - start > 3000)
        abort($sformatf("%s: power state %s not reached in 3 us, STATUS 0x%08h", what, power_state_name(state), status));
      repeat (4) @(posedge hclk);
    end
    model.power_settle(model.request_register, msaa_power_good, msaa_busy());
    if (model.power_state != state)
      fail($sformatf("%s: power state %s reached where the model settles in %s", what,
                     power_state_name(state), power_state_name(model.power_state)));
    note($sformatf("%s: power state %s", what, power_state_name(state)));
  endtask

  task automatic power_up();
    ahb_write(REG_POWER, 32'h1);
    wait_power_state(POWER_ON, "power-up");
    check_status("after power-up");
  endtask

  task automatic power_down();
    ahb_write(REG_POWER, 32'h0);
    wait_power_state(POWER_OFF, "power-down");
    check_status("after power-down");
  endtask

  // Configuration sets

  // Apply sets beside the traffic
  task automatic run_apply_worker();
    tile_set_t set;
    bit [31:0] control;
    realtime start;
    forever begin
      @(posedge hclk);
      if (apply_backlog.size() > 0) begin
        apply_worker_busy = 1'b1;
        set = apply_backlog[0];
        ahb_acquire();
        ahb_ops.push_back(ahb_op(1'b1, REG_MODE, {30'b0, set.compressed, set.msaa}));
        ahb_ops.push_back(ahb_op(1'b1, REG_BASE, set.base));
        ahb_ops.push_back(ahb_op(1'b1, REG_CLEAR, set.clear));
        ahb_ops.push_back(ahb_op(1'b1, REG_CONTROL, 32'h1));
        ahb_ops.push_back(ahb_op(1'b0, REG_CONTROL, 32'h0));
        ahb_run();
        model.write_register(REG_MODE, {30'b0, set.compressed, set.msaa});
        model.write_register(REG_BASE, set.base);
        model.write_register(REG_CLEAR, set.clear);
        model.apply();
        if (ahb_read_data[0] !== 32'h1)
          fail($sformatf("CONTROL reads 0x%08h right after APPLY, expected APPLY_BUSY", ahb_read_data[0]));

        // Wait until the set is queued, which takes a tile end when two sets are waiting
        start = $realtime;
        forever begin
          repeat (3) @(posedge hclk);
          ahb_read(REG_CONTROL, control);
          if (control == 32'h0)
            break;
          if (control != 32'h1)
            fail($sformatf("CONTROL reads 0x%08h while the set is applied", control));
          if ($realtime - start > 40000)
            abort("APPLY_BUSY did not clear in 40 us");
        end
        void'(apply_backlog.pop_front());
        apply_worker_busy = 1'b0;
      end
    end
  endtask

  task automatic wait_applied();
    while (apply_backlog.size() > 0 || apply_worker_busy)
      @(posedge hclk);
  endtask

  task automatic apply_set(tile_set_t set);
    apply_backlog.push_back(set);
    wait_applied();
  endtask

  // Waiting

  // Wait for every transfer and beat
  task automatic wait_idle(string what);
    int seen;
    longint last_change;
    seen = progress;
    last_change = gclk_cycle;
    while (stimulus.requests.size() > 0 || sender_active || pending.size() > 0 || offering || model.expected.size() > 0) begin
      @(posedge gclk);
      if (progress != seen) begin
        seen = progress;
        last_change = gclk_cycle;
      end else if (gclk_cycle - last_change > 4000) begin
        abort($sformatf("%s: no progress for 4000 cycles, %0d transfers and %0d beats outstanding",
                        what, pending.size() + int'(offering), model.expected.size()));
      end
    end
    repeat (40) @(posedge gclk);
    repeat (8) @(posedge hclk);
    note($sformatf("%s: idle, %0d quads accepted, %0d beats checked", what, quads_accepted, beats_checked));
  endtask

  task automatic wait_accepted(int count, string what);
    longint start;
    start = gclk_cycle;
    while (quads_accepted < count) begin
      @(posedge gclk);
      if (gclk_cycle - start > 4000)
        abort($sformatf("%s: only %0d of %0d quads accepted", what, quads_accepted, count));
    end
  endtask

  // Let a write cross and STATUS return
  task automatic settle_wait();
    repeat (12) @(posedge hclk);
  endtask

  function automatic real tag_interval(int tag);
    if (!tag_count.exists(tag) || tag_count[tag] < 2)
      return 0.0;
    return real'(tag_last[tag] - tag_first[tag]) / real'(tag_count[tag] - 1);
  endfunction

  function automatic longint last_flush_cycles();
    return last_flush_last - last_flush_first + 1;
  endfunction

  // Resets

  task automatic start_run();
    grst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge gclk);
    core_checks = 1'b1;
    repeat (2) @(posedge hclk);
    fabric_checks = 1'b1;
    repeat (6) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (4) @(posedge gclk);
    #0.45;
    grst_n = 1'b1;
    repeat (8) @(posedge gclk);
    power_checks = 1'b1;
    read_config();
  endtask

  task automatic read_config();
    bit [31:0] config_word;
    ahb_read(REG_CONFIG, config_word);
    if (config_word[31:3] != 0 || config_word[2:0] < 3'd2 || config_word[2:0] > 3'd4)
      fail($sformatf("CONFIG reads 0x%08h, expected RESOLVE_LANES from 2 to 4", config_word));
    model.resolve_lanes = config_word[2:0];
    note($sformatf("CONFIG gives %0d resolve lanes", model.resolve_lanes));
  endtask

  // Assert grst_n between edges and check the ports at once
  task automatic assert_core_reset();
    grst_n = 1'b0;
    #0.05;
    if (frag_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("frag_ready %b and out_valid %b did not fall with grst_n", frag_ready, out_valid));
    beats_discarded += model.expected.size();
    model.core_reset();
    model.core_reset_edge($realtime);
    stimulus.requests.delete();
    sender_epoch++;
    pending.delete();
    offering = 1'b0;
    note("grst_n asserted, frag_ready and out_valid fell at once");
  endtask

  task automatic release_core_reset();
    @(posedge gclk);
    #0.3;
    grst_n = 1'b1;
    note("grst_n released");
  endtask

  // Runs

  task automatic test_merge();
    tile_set_t set;
    power_up();
    for (int t = 0; t < 6; t++) begin
      set = stimulus.random_set(t != 2 && t != 5, t % 2 == 1);
      apply_backlog.push_back(set);
      stimulus.open(set);
      case (t)
        0: stimulus.raster(1, 4, 10, 10);
        1: stimulus.random_quads(220, 24, 4, 10, 10);
        2: stimulus.random_quads(180, 48, 5, 10, 10);
        3: stimulus.random_quads(220, 32, 5, 5, 5);
        4: stimulus.random_quads(200, 16, 3, 10, 15);
        default: stimulus.random_quads(160, 64, 6, 10, 10);
      endcase
      stimulus.close();
    end

    // Leave random gaps on the fragment port
    note("phase: six tiles with random coverage and small palettes");
    gap_percent = 25;
    wait_sent();
    gap_percent = 0;
    wait_idle("merge tiles");
    note($sformatf("%0d pixels took an extension entry, %0d overflowed", model.extension_allocations, model.overflowed_pixels));
    wait_applied();
    check_registers("after merge tiles");
  endtask

  task automatic test_same_pixel();
    tile_set_t sets[4];
    int target;
    power_up();
    sets[0] = stimulus.random_set(1'b1, 1'b0);
    sets[1] = stimulus.random_set(1'b1, 1'b1);
    sets[2] = stimulus.random_set(1'b0, 1'b0);
    sets[3] = stimulus.random_set(1'b1, 1'b1);
    foreach (sets[i])
      apply_backlog.push_back(sets[i]);

    // Send quads k and k+d to one pixel, first unwritten and then written
    note("phase: spacing 1 to 6 on unwritten and written pixels");
    stimulus.open(sets[0]);
    for (int round = 0; round < 2; round++)
      for (int d = 1; d <= 6; d++) begin
        target = 16 * d;
        stimulus.quad(8'(target), stimulus.layer_colors(target, 2 * round), {4{4'b0011}});
        for (int f = 1; f < d; f++)
          stimulus.quad(8'(target + f), stimulus.layer_colors(target + f, 2 * round), stimulus.random_coverage(0, 20));
        stimulus.quad(8'(target), stimulus.layer_colors(target, 2 * round + 1), {4'b1100, 4'b0100, 4'b1000, 4'b0110});
      end

    // Burst on one address
    for (int n = 0; n < 64; n++)
      stimulus.quad(8'hA5, stimulus.palette_colors(4), stimulus.random_coverage(5, 5), 1);
    stimulus.close();

    // Reuse the addresses in the next tile
    stimulus.open(sets[1]);
    for (int d = 1; d <= 6; d++) begin
      target = 16 * d;
      stimulus.quad(8'(target), stimulus.palette_colors(3), {4{4'b0001}});
      stimulus.quad(8'(target), stimulus.palette_colors(3), {4{4'b0010}});
      stimulus.quad(8'(target), stimulus.palette_colors(3), {4{4'b0100}});
    end
    for (int n = 0; n < 40; n++)
      stimulus.quad(8'hA5, stimulus.palette_colors(5), stimulus.random_coverage(5, 5));
    stimulus.close();

    // Merge single samples on the same pixels
    stimulus.open(sets[2]);
    for (int n = 0; n < 40; n++)
      stimulus.quad(8'hA5 + 8'(n % 2), stimulus.palette_colors(5), stimulus.random_coverage(20, 10));
    stimulus.close();

    // Rotate over 2, 3 and 4 addresses
    stimulus.open(sets[3]);
    for (int spacing = 2; spacing <= 4; spacing++)
      for (int n = 0; n < 24; n++)
        stimulus.quad(8'(8'h40 + n % spacing), stimulus.palette_colors(4), stimulus.random_coverage(5, 5));
    stimulus.close();

    wait_idle("same-pixel tiles");
    $display("FIGURE same_pixel_quad_interval %0.3f", tag_interval(1));
    wait_applied();
    check_registers("after same-pixel tiles");
  endtask

  // Forwarded colors 2 and 3

  // Nine quads that make an older quad on pixel 2 of quad 0x11 forward a state without colors 2 and 3
  // Colors are given from pixel 3 down to pixel 0.
  localparam bit [7:0] FORWARD_QUAD [9] = '{8'h11, 8'h13, 8'h11, 8'h11, 8'h11, 8'h1D, 8'h13, 8'h11, 8'h11};
  localparam bit [15:0] FORWARD_COVERAGE [9] = '{16'h2200, 16'h1120, 16'h0400, 16'h8002, 16'h0201,
                                                 16'h4000, 16'h2480, 16'h0201, 16'h0400};
  localparam bit [127:0] FORWARD_COLOR [9] = '{
      {32'h8080_8080, 32'h8080_8080, 32'h0000_0000, 32'h00FF_00FF},
      {32'h00FF_00FF, 32'h01FF_7F3C, 32'hFFFF_FFFF, 32'h0000_0000},
      {32'h01FF_7F3C, 32'h01FF_7F3C, 32'hFFFF_FFFF, 32'hDEAD_BEEF},
      {32'h01FF_7F3C, 32'h01FF_7F3C, 32'hDEAD_BEEF, 32'h00FF_00FF},
      {32'h0000_0000, 32'hDEAD_BEEF, 32'h7F7F_7F7F, 32'h1122_3344},
      {32'h1122_3344, 32'h8080_8080, 32'h00FF_00FF, 32'hDEAD_BEEF},
      {32'h8080_8080, 32'h0000_0000, 32'h1122_3344, 32'h01FF_7F3C},
      {32'h0000_0000, 32'hDEAD_BEEF, 32'hFFFF_FFFF, 32'h1122_3344},
      {32'h7F7F_7F7F, 32'h0000_0000, 32'h1122_3344, 32'h8080_8080}};

  // Nine quads that do the same to pixel 3 of quad 0x1D when two idle cycles precede each quad
  localparam bit [7:0] SPACED_QUAD [9] = '{8'h1D, 8'h13, 8'h13, 8'h1D, 8'h13, 8'h1D, 8'h13, 8'h1D, 8'h1D};
  localparam bit [15:0] SPACED_COVERAGE [9] = '{16'h1202, 16'h4013, 16'hC811, 16'h202D, 16'h2D20,
                                                16'h0251, 16'h70A1, 16'h4814, 16'h71F3};
  localparam bit [127:0] SPACED_COLOR [9] = '{
      {32'h8080_8080, 32'hFFFF_FFFF, 32'h8080_8080, 32'h01FF_7F3C},
      {32'hFFFF_FFFF, 32'h0000_0000, 32'h00FF_00FF, 32'h01FF_7F3C},
      {32'h00FF_00FF, 32'h00FF_00FF, 32'h01FF_7F3C, 32'h0000_0000},
      {32'h00FF_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hDEAD_BEEF},
      {32'hDEAD_BEEF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h01FF_7F3C},
      {32'h00FF_00FF, 32'h0000_0000, 32'h8080_8080, 32'hDEAD_BEEF},
      {32'hDEAD_BEEF, 32'h00FF_00FF, 32'hDEAD_BEEF, 32'hFFFF_FFFF},
      {32'h8080_8080, 32'hDEAD_BEEF, 32'h8080_8080, 32'h0000_0000},
      {32'h00FF_00FF, 32'h00FF_00FF, 32'hFFFF_FFFF, 32'h0000_0000}};

  localparam bit [31:0] FORWARD_CLEAR = 32'h1234_5678;

  // Beats of the watched quad as the write-out port takes them
  bit beat_watch;
  bit [31:0] watched_addresses[$];
  bit [127:0] watched_data[bit [31:0]];

  task automatic watch_beats();
    while (beat_watch) begin
      @(posedge gclk);
      if (beat_watch && out_valid === 1'b1 && out_ready === 1'b1)
        foreach (watched_addresses[n])
          if (out_address === watched_addresses[n])
            watched_data[out_address] = out_data;
    end
  endtask

  function automatic string pixel_text(pixel_t state);
    return $sformatf("n = %0d, s = {%0d, %0d, %0d, %0d}, c = {%08h, %08h, %08h, %08h}", state.count,
                     state.index[0], state.index[1], state.index[2], state.index[3],
                     state.color[0], state.color[1], state.color[2], state.color[3]);
  endfunction

  // Send one case as a tile and check the state of its watched pixel
  // Case 0 is the nine quads as given, and case 1 gives the pixel a fourth color with quad 4,
  // which quad 9 brings back. Case 2 is the spaced sequence.
  task automatic forward_tile(tile_set_t set, int spacing, int case_number, string what);
    bit [7:0] quad;
    bit [15:0] coverage;
    bit [127:0] colors;
    int watched_quad;
    int pixel;
    pixel_t want;
    pixel_t state;
    pixel_t sent;
    beat_t quad_beats[$];
    bit [127:0] data;
    int position;
    int extension_index;
    bit complete;

    // Give the outcome of the merge rule
    want = '0;
    if (case_number == 2) begin
      watched_quad = 8'h1D;
      pixel = 3;
      want.count = 3'd3;
      want.color[0] = FORWARD_CLEAR;
      want.color[1] = 32'h8080_8080;
      want.color[2] = 32'h00FF_00FF;
      want.index = {2'd0, 2'd2, 2'd2, 2'd2};
    end else begin
      watched_quad = 8'h11;
      pixel = 2;
      want.count = case_number == 1 ? 3'd4 : 3'd3;
      want.color[0] = FORWARD_CLEAR;
      want.color[1] = 32'hDEAD_BEEF;
      want.color[2] = case_number == 1 ? 32'h01FF_7F3C : 32'h0000_0000;
      want.color[3] = case_number == 1 ? 32'h7F7F_7F7F : 32'h0000_0000;
      want.index = case_number == 1 ? {2'd3, 2'd3, 2'd1, 2'd0} : {2'd0, 2'd2, 2'd1, 2'd0};
    end

    // Queue the tile
    note($sformatf("phase: %s", what));
    apply_set(set);
    offer_spacing = spacing;
    stimulus.open(set);
    for (int n = 0; n < 9; n++) begin
      if (case_number == 2) begin
        quad = SPACED_QUAD[n];
        coverage = SPACED_COVERAGE[n];
        colors = SPACED_COLOR[n];
      end else begin
        quad = FORWARD_QUAD[n];
        coverage = FORWARD_COVERAGE[n];
        colors = FORWARD_COLOR[n];
      end
      if (case_number == 1 && n == 3) begin
        coverage[11:8] = 4'b1000;
        colors[95:64] = 32'h7F7F_7F7F;
      end
      if (case_number == 1 && n == 8)
        colors[95:64] = 32'h7F7F_7F7F;
      stimulus.quad(quad, colors, coverage);
    end
    stimulus.close();
    wait_sent();

    // Check that the model follows the merge rule
    state = model.pixel[4 * watched_quad + pixel];
    if (state != want)
      fail($sformatf("%s: the model gives pixel %0d of quad 0x%02h %s, expected %s", what, pixel, watched_quad,
                     pixel_text(state), pixel_text(want)));

    // Watch the quad's compressed beats
    quad_beats.delete();
    watched_addresses.delete();
    watched_data.delete();
    if (set.msaa && set.compressed) begin
      foreach (model.expected[b])
        if (int'(model.expected[b].tile) == model.tile_number && int'(model.expected[b].quad) == watched_quad) begin
          quad_beats.push_back(model.expected[b]);
          watched_addresses.push_back(model.expected[b].address);
        end
      position = 0;
      for (int p = 0; p < pixel; p++)
        if (model.pixel[4 * watched_quad + p].count >= 3'd3)
          position++;
      beat_watch = 1'b1;
      fork
        watch_beats();
      join_none
    end

    wait_idle(what);
    offer_spacing = 0;
    if (!beat_watch)
      return;
    beat_watch = 1'b0;

    // Rebuild the pixel from the beats it was sent in
    sent = '0;
    complete = 1'b1;
    extension_index = 0;
    foreach (quad_beats[b]) begin
      if (!watched_data.exists(quad_beats[b].address)) begin
        complete = 1'b0;
        continue;
      end
      data = watched_data[quad_beats[b].address];
      case (quad_beats[b].kind)
        KIND_COLOR0: sent.color[0] = data[32 * pixel +: 32];
        KIND_COLOR1: sent.color[1] = data[32 * pixel +: 32];
        KIND_META: begin
          sent.count = data[32 * pixel + 8 +: 3];
          sent.index = data[32 * pixel +: 8];
        end
        KIND_EXTENSION: begin
          if (extension_index == position / 2 && want.count >= 3'd3)
            {sent.color[3], sent.color[2]} = data[64 * (position % 2) +: 64];
          extension_index++;
        end
        default: ;
      endcase
    end
    if (!complete)
      fail($sformatf("%s: not every beat of quad 0x%02h was taken", what, watched_quad));
    else if (sent != want)
      fail($sformatf("%s: pixel %0d of quad 0x%02h was sent as %s, expected %s", what, pixel, watched_quad,
                     pixel_text(sent), pixel_text(want)));
    else
      note($sformatf("%s: pixel %0d of quad 0x%02h was sent as %s", what, pixel, watched_quad, pixel_text(sent)));
  endtask

  task automatic test_forward_colors();
    tile_set_t compressed_set;
    tile_set_t resolved_set;
    compressed_set = stimulus.make_set(1'b1, 1'b1, 32'h0008_0000, FORWARD_CLEAR);
    resolved_set = stimulus.make_set(1'b1, 1'b0, 32'h0008_0000, FORWARD_CLEAR);
    power_up();
    forward_tile(compressed_set, 0, 0, "nine quads back to back, a new color on pixel 2");
    forward_tile(compressed_set, 0, 1, "quad 9 brings back c[3]");
    forward_tile(compressed_set, 3, 2, "two idle cycles before each quad");
    forward_tile(compressed_set, 3, 0, "the first nine quads with two idle cycles before each");
    forward_tile(resolved_set, 0, 0, "resolved, nine quads back to back");
    forward_tile(resolved_set, 0, 1, "resolved, quad 9 brings back c[3]");
    forward_tile(resolved_set, 3, 2, "resolved, two idle cycles before each quad");
    wait_applied();
    check_registers("after the forwarding tiles");
  endtask

  task automatic test_overflow();
    tile_set_t set;
    int overflow_before;
    power_up();

    // Give 96 quads a third color, with entries for only 64 of them
    note("phase: 384 pixels ask for 256 entries");
    set = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    stimulus.open(set);
    stimulus.layer(0, 96, 1, {4{4'b0001}}, 1);
    stimulus.layer(0, 96, 2, {4{4'b0010}}, 1);
    wait_sent();
    note($sformatf("after the second pass: %0d entries held, %0d overflow quads", model.own_entries, model.overflow_quads));

    // Add fourth colors and overflow again
    stimulus.layer(0, 32, 3, {4{4'b0100}});
    stimulus.layer(64, 16, 3, {4{4'b0100}});

    // Free entries and take them again
    stimulus.layer(0, 16, 4, {4{4'b1111}});
    stimulus.layer(64, 16, 5, {4{4'b1000}});
    stimulus.layer(80, 4, 5, {4{4'b0100}});
    wait_sent();
    note($sformatf("compressed tile: %0d entries held, %0d overflow quads, %0d pixels guarded",
                   model.own_entries, model.overflow_quads, model.guarded_pixels));
    stimulus.close();
    wait_idle("compressed overflow tile");
    note($sformatf("quad interval on the extension-heavy passes %0.3f", tag_interval(1)));
    $display("FIGURE compressed_flush_cycles %0d", last_flush_cycles());
    check_registers("after the compressed overflow tile");

    // Check that the flush returned every entry
    note("phase: resolved tile after the flush");
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    overflow_before = model.overflow_quads;
    stimulus.layer(100, 96, 6, {4{4'b1000}});
    stimulus.layer(100, 96, 7, {4{4'b0100}});
    wait_sent();
    note($sformatf("resolved tile: %0d entries held, %0d new overflow quads", model.own_entries, model.overflow_quads - overflow_before));
    stimulus.close();
    wait_idle("resolved overflow tile");
    $display("FIGURE extension_flush_cycles %0d", last_flush_cycles());

    // Hold the resolved flush to one beat a quad plus one cycle for each quad whose entries share a macro
    if (last_flush_cycles() > 256 + 96)
      fail($sformatf("resolved flush with 96 extended quads takes %0d cycles, above %0d", last_flush_cycles(), 256 + 96));
    check_registers("after the resolved overflow tile");

    // Give every other quad one extended pixel, which the flush must read ahead
    note("phase: resolved tile with one extended pixel a quad");
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    for (int q = 0; q < QUADS; q += 2)
      stimulus.quad(8'(q), stimulus.layer_colors(q, 8), 16'h1 << (4 * (q / 2 % 4)));
    for (int q = 0; q < QUADS; q += 2)
      stimulus.quad(8'(q), stimulus.layer_colors(q, 9), 16'h2 << (4 * (q / 2 % 4)));
    stimulus.close();
    wait_idle("read-ahead tile");
    note($sformatf("flush with 128 quads of one extended pixel took %0d cycles", last_flush_cycles()));

    // Hold a quad whose entries were all read ahead to one cycle
    if (model.resolve_lanes == 4 && last_flush_cycles() > 256)
      fail($sformatf("resolved flush with one extended pixel a quad takes %0d cycles, above 256", last_flush_cycles()));
    check_registers("after the read-ahead tile");

    // Give one pixel of every quad a third color, so that all 256 entries are in use
    note("phase: resolved tile with every extension entry in use");
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.extension_layers(10);
    wait_sent();
    if (model.own_entries != EXTENSION_ENTRIES)
      fail($sformatf("the tile holds %0d extension entries where all %0d were meant", model.own_entries, EXTENSION_ENTRIES));
    stimulus.close();
    wait_idle("tile with every entry in use");
    $display("FIGURE full_extension_flush_cycles %0d", last_flush_cycles());

    // Hold it to 1,024/R cycles, 256 at R = 4: a resolved quad is one beat, and one whose
    // entries were read ahead still takes one cycle. With one extended pixel a quad and
    // no quads behind the flush, no two reads of a quad meet on one macro.
    if (last_flush_cycles() > 1024 / int'(model.resolve_lanes))
      fail($sformatf("resolved flush with all %0d entries in use takes %0d cycles, above %0d",
                     EXTENSION_ENTRIES, last_flush_cycles(), 1024 / int'(model.resolve_lanes)));
    check_registers("after the tile with every entry in use");

    note("phase: single-sample tile uses no entry");
    set = stimulus.random_set(1'b0, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.layer(0, 96, 1, {4{4'b0011}});
    stimulus.layer(0, 96, 2, {4{4'b0110}});
    stimulus.layer(0, 96, 3, {4{4'b1110}});
    stimulus.close();
    wait_idle("single-sample tile");
    note($sformatf("single-sample flush took %0d cycles", last_flush_cycles()));
    if (last_flush_cycles() > 256)
      fail($sformatf("single-sample flush takes %0d cycles, above 256", last_flush_cycles()));
    check_registers("after the single-sample tile");
    test_overflow_clear();
  endtask

  task automatic test_concurrent_flush();
    tile_set_t set;
    tile_set_t stalled_sets[3];
    power_up();

    // Write each quad once, tiles back to back
    note("phase: four back-to-back tiles, each quad written once");
    for (int t = 0; t < 4; t++) begin
      set = stimulus.random_set(t % 2 == 0, 1'b0);
      apply_backlog.push_back(set);
      stimulus.open(set);
      stimulus.raster(1, 3, 0, 20, t == 0 ? 0 : 2);
      stimulus.close();
    end
    wait_idle("back-to-back tiles");
    $display("FIGURE concurrent_quad_interval %0.3f", tag_interval(2));

    // Stall tile A while B and C wait on row 0
    note("phase: tile A stalled, B and C on the same address");
    stalled_sets[0] = stimulus.random_set(1'b1, 1'b0);
    stalled_sets[1] = stimulus.random_set(1'b1, 1'b1);
    stalled_sets[2] = stimulus.random_set(1'b0, 1'b0);
    foreach (stalled_sets[i])
      apply_backlog.push_back(stalled_sets[i]);
    stimulus.open(stalled_sets[0]);
    stimulus.raster(1, 4, 0, 50);
    wait_sent();
    ready_low = 1'b1;
    stimulus.close();
    stimulus.open(stalled_sets[1]);
    stimulus.quad(8'h00, stimulus.layer_colors(0, 1), {4'b0011, 4'b1111, 4'b0001, 4'b1110});
    stimulus.close();
    stimulus.open(stalled_sets[2]);
    stimulus.quad(8'h00, stimulus.layer_colors(0, 2), {4'b1111, 4'b0001, 4'b0001, 4'b1111});
    stimulus.quad(8'h01, stimulus.layer_colors(1, 2), {4'b0001, 4'b0001, 4'b1111, 4'b0001});
    repeat (600) @(posedge gclk);
    note($sformatf("out_ready released after 600 cycles, %0d transfers still queued", pending.size() + int'(offering)));
    ready_low = 1'b0;
    stimulus.close();
    wait_idle("stalled flush");
    wait_applied();
    check_registers("after the stalled flush");
  endtask

  task automatic test_backpressure();
    tile_set_t set;
    power_up();
    ready_shuffle = 1'b1;
    note("phase: five tiles under random out_ready");
    for (int t = 0; t < 5; t++) begin
      set = stimulus.random_set(t != 2, t == 1 || t == 3);
      apply_backlog.push_back(set);
      stimulus.open(set);
      case (t)
        0: stimulus.raster(1, 3, 10, 20);
        1: stimulus.random_quads(200, 48, 4, 10, 10);
        2: stimulus.raster(1, 4, 10, 20);
        3: stimulus.random_quads(160, 32, 5, 5, 10);
        default: stimulus.random_quads(200, 64, 4, 10, 10);
      endcase
      stimulus.close();
    end
    wait_idle("back-pressure tiles");
    ready_shuffle = 1'b0;
    ready_percent = 100;
    note($sformatf("%0d cycles with a beat stalled", stall_cycles));
    wait_applied();
    check_registers("after back-pressure tiles");
  endtask

  task automatic test_modes();
    bit [1:0] modes[8];
    tile_set_t set;
    modes = '{2'b01, 2'b00, 2'b11, 2'b10, 2'b01, 2'b10, 2'b11, 2'b00};
    power_up();
    power_hold_expected = 1'b1;

    // Apply each set while earlier tiles run
    note("phase: mode, format, base and clear change at every tile");
    for (int t = 0; t < 8; t++) begin
      set = stimulus.random_set(modes[t][0], modes[t][1]);
      apply_backlog.push_back(set);
      stimulus.open(set);
      stimulus.random_quads(64, 64, 4, 10, 10);
      stimulus.close();
    end
    wait_idle("mode tiles");
    wait_applied();
    check_registers("after mode tiles");
    power_hold_expected = 1'b0;
  endtask

  task automatic test_power();
    tile_set_t set;
    realtime start;
    pmic_rise_ps = 150000;
    pmic_fall_ps = 120000;

    // Power up with good delayed
    note("phase: power-up with good delayed");
    ahb_write(REG_POWER, 32'h1);
    settle_wait();
    check_status("while good is delayed");
    if (msaa_power_request !== 1'b1)
      fail("msaa_power_request is low in UP");
    wait_power_state(POWER_ON, "power-up");
    check_status("after power-up");
    power_down();

    // Hold an MSAA tile while REQUEST is 0
    note("phase: MSAA tile held while REQUEST is 0");
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(16, 16, 3, 0, 10);
    stimulus.close();
    beats_blocked = 1'b1;
    repeat (1000) @(posedge gclk);
    beats_blocked = 1'b0;
    model.power_settle(1'b0, msaa_power_good, 1'b0);
    expect_register(REG_STATUS, model.status_word(msaa_power_good) | 32'h100, "with an MSAA tile waiting");
    ahb_write(REG_POWER, 32'h1);
    wait_idle("held MSAA tile");
    check_registers("after the held tile");
    power_down();

    // Change power in mid-traffic
    note("phase: power changes in mid-traffic");
    set = stimulus.random_set(1'b0, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(40, 64, 4, 10, 10);
    wait_sent();
    ahb_write(REG_POWER, 32'h1);
    stimulus.random_quads(60, 64, 4, 10, 10);
    stimulus.close();
    set = stimulus.random_set(1'b1, 1'b1);
    apply_backlog.push_back(set);
    stimulus.open(set);
    stimulus.random_quads(40, 64, 4, 10, 10);
    wait_power_state(POWER_ON, "power-up in mid-traffic");
    wait_sent();
    wait_accepted(quads_sent - 2, "MSAA quads before the power-down");
    ahb_write(REG_POWER, 32'h0);
    settle_wait();
    check_status("power-down requested while an MSAA tile merges");
    stimulus.random_quads(40, 64, 4, 10, 10);
    stimulus.close();
    set = stimulus.random_set(1'b0, 1'b0);
    apply_backlog.push_back(set);
    stimulus.open(set);
    stimulus.random_quads(80, 64, 4, 10, 10);
    stimulus.close();
    wait_idle("mid-traffic power changes");
    wait_applied();
    wait_power_state(POWER_OFF, "power-down after the MSAA tile");
    check_registers("after mid-traffic power changes");

    // Set REQUEST again in DOWN
    note("phase: request cleared and set again in DOWN");
    power_up();
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(24, 32, 3, 10, 10);
    wait_sent();
    ahb_write(REG_POWER, 32'h0);
    settle_wait();
    check_status("in DOWN with a merging MSAA tile");
    if (msaa_power_request !== 1'b1)
      fail("msaa_power_request is low in DOWN");
    ahb_write(REG_POWER, 32'h1);
    settle_wait();
    check_status("request set again in DOWN");

    // Clear and set REQUEST in consecutive writes, which the sequencer may or may not see
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, REG_POWER, 32'h0));
    ahb_ops.push_back(ahb_op(1'b1, REG_POWER, 32'h1));
    ahb_run();
    stimulus.random_quads(24, 32, 3, 10, 10);
    stimulus.close();
    wait_idle("DOWN and back");
    wait_power_state(POWER_ON, "after a short clear");
    check_registers("after DOWN and back");

    // Set REQUEST again in SAFE
    note("phase: request set again in SAFE");
    pmic_fall_ps = 400000;
    ahb_write(REG_POWER, 32'h0);
    start = $realtime;
    while (msaa_power_request !== 1'b0) begin
      @(posedge hclk);
      if ($realtime - start > 300)
        abort("msaa_power_request did not fall after REQUEST was cleared");
    end
    settle_wait();
    check_status("in SAFE");
    ahb_write(REG_POWER, 32'h1);
    settle_wait();
    check_status("request set again in SAFE");
    if (msaa_power_request !== 1'b0)
      fail("msaa_power_request is high in SAFE before good fell");
    while (msaa_power_good !== 1'b0)
      @(posedge hclk);
    model.power_settle(1'b1, 1'b0, 1'b0);
    wait_power_state(POWER_ON, "power-up after SAFE");
    check_status("after power-up from SAFE");
    pmic_fall_ps = 120000;
    set = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(32, 32, 4, 10, 10);
    stimulus.close();
    wait_idle("tile after SAFE");

    // Drop good while ON
    note("phase: good drops while ON");
    pmic_dropout = 1'b1;
    repeat (40) @(posedge hclk);
    model.power_settle(1'b1, 1'b0, 1'b0, 1'b1);
    check_status("during the dropout with REQUEST at 1");
    pmic_dropout = 1'b0;
    repeat (80) @(posedge hclk);
    check_status("after the dropout with REQUEST still at 1");
    if (msaa_power_request !== 1'b0)
      fail("msaa_power_request is high in SAFE after a fault");
    ahb_write(REG_POWER, 32'h0);
    settle_wait();
    check_status("fault kept in OFF");
    power_up();
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(32, 32, 4, 10, 10);
    stimulus.close();
    wait_idle("tile after the dropout");

    // Drop good in DOWN
    note("phase: good drops in DOWN");
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    for (int n = 0; n < 12; n++)
      stimulus.quad(8'(3 * n), stimulus.palette_colors(4), {4{4'hF}});
    wait_idle("one-color quads");
    ahb_write(REG_POWER, 32'h0);
    settle_wait();
    check_status("in DOWN before the dropout");
    supply_fault("good drops in DOWN", 1'b1);
    settle_wait();
    check_status("after the dropout in DOWN");

    // Close the lost tile first, since a power-up waits for it
    for (int n = 12; n < 24; n++)
      stimulus.quad(8'(3 * n), stimulus.palette_colors(4), {4{4'hF}});
    stimulus.close();
    wait_idle("tile lost across the fault");
    power_up();
    check_registers("after the fault");

    // Hold the request with scan_mode
    note("phase: scan_mode holds msaa_power_request");
    pmic_fall_ps = 40000;
    power_down();
    repeat (10) @(posedge hclk);
    if (msaa_power_request !== 1'b0)
      fail("msaa_power_request is high in OFF with REQUEST at 0");
    #0.2;
    scan_mode = 1'b1;
    repeat (2) @(posedge hclk);
    for (int n = 0; n < 30; n++) begin
      @(posedge hclk);
      if (msaa_power_request !== 1'b1)
        fail("msaa_power_request is low while scan_mode is 1");
    end
    #0.2;
    scan_mode = 1'b0;
    repeat (2) @(posedge hclk);
    for (int n = 0; n < 10; n++) begin
      @(posedge hclk);
      if (msaa_power_request !== 1'b0)
        fail("msaa_power_request stays high after scan_mode fell");
    end
    while (msaa_power_good !== 1'b0)
      @(posedge hclk);
    settle_wait();
    check_registers("after scan_mode");
    test_power_faults();
  endtask

  // Power faults

  // Drop power good for 40 hclk cycles, long enough for both synchronizers
  // The model marks the lost tiles at once, so that any beat taken after the drop is
  // judged as one of a lost tile.
  task automatic supply_fault(string what, bit open_tile_started);
    pmic_dropout = 1'b1;
    model.power_fault_event(open_tile_started);
    repeat (40) @(posedge hclk);
    pmic_dropout = 1'b0;
    note($sformatf("%s: power good dropped, %0d tiles lost so far", what, model.lost_tiles_marked));
  endtask

  // Merge 192 extension entries into an open tile, then drop power good in mid-merge
  // The quads around the fault cover every sample, so that none needs an entry and the
  // overflow count stays exact.
  task automatic merge_until_fault(string what);
    int start;
    start = quads_accepted;
    stimulus.layer(0, 48, 1, {4{4'b0001}});
    stimulus.layer(0, 48, 2, {4{4'b0010}});
    stimulus.layer(48, 160, 3, 16'hFFFF);
    wait_accepted(start + 156, what);
    supply_fault(what, 1'b1);
    stimulus.layer(208, 48, 4, 16'hFFFF);
  endtask

  // Clear REQUEST after a fault, which SAFE waits for, and check OFF
  task automatic clear_after_fault(string what);
    ahb_write(REG_POWER, 32'h0);
    settle_wait();
    check_status(what);
  endtask

  task automatic wait_ready_stop(string what);
    longint start;
    start = gclk_cycle;
    while (!ready_low) begin
      @(posedge gclk);
      if (gclk_cycle - start > 4000)
        abort($sformatf("%s: beat %0d of tile %0d not taken in 4000 cycles", what, ready_stop_index, ready_stop_tile));
    end
  endtask

  // Queue a tile whose 256 quads each hold one pixel with three colors, which takes every extension entry
  // Eight more pixels then ask for an entry and must overflow. An allocator that has
  // counted a lost tile's entries as freed grants or holds them instead.
  task automatic queue_full_entry_tile(tile_set_t set);
    stimulus.open(set);
    stimulus.extension_layers(12);
    for (int layer = 14; layer < 16; layer++)
      for (int q = 0; q < 8; q++)
        stimulus.quad(8'(32 * q), stimulus.layer_colors(32 * q, layer), 16'(layer - 13) << (4 * (q % 3 + 1)));
  endtask

  task automatic finish_full_entry_tile(string what);
    wait_sent();
    if (model.own_entries != EXTENSION_ENTRIES)
      fail($sformatf("%s: the tile holds %0d extension entries where all %0d were meant", what, model.own_entries, EXTENSION_ENTRIES));
    stimulus.close();
    wait_idle(what);
  endtask

  task automatic full_entry_tile(bit compressed, string what);
    tile_set_t set;
    set = stimulus.random_set(1'b1, compressed);
    apply_set(set);
    queue_full_entry_tile(set);
    finish_full_entry_tile(what);
    check_registers(what);
  endtask

  task automatic test_power_faults();
    tile_set_t set;
    tile_set_t queued;
    int tile;

    // Lose a compressed tile in mid-merge and ask for power again before its flush
    note("phase: fault in mid-merge, power requested before the lost tile's flush");
    power_up();
    set = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    stimulus.open(set);
    merge_until_fault("compressed tile in mid-merge");
    clear_after_fault("after the fault in mid-merge");
    ahb_write(REG_POWER, 32'h1);
    settle_wait();
    check_status("power requested while the lost tile merges");
    stimulus.close();
    wait_idle("tile lost in mid-merge");
    wait_power_state(POWER_ON, "power-up after the lost tile");
    full_entry_tile(1'b0, "resolved tile after the lost one");

    // Lose a resolved tile and ask for power again while its flush is stalled
    note("phase: fault in mid-merge, power requested during the lost tile's flush");
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    merge_until_fault("resolved tile in mid-merge");
    clear_after_fault("after the second fault in mid-merge");
    wait_sent();
    ready_stop_tile = model.tile_number;
    ready_stop_index = 40;
    stimulus.close();
    wait_ready_stop("flush of the lost tile");
    ahb_write(REG_POWER, 32'h1);
    settle_wait();
    check_status("power requested during the lost tile's flush");
    repeat (200) @(posedge gclk);
    ready_low = 1'b0;
    wait_idle("tile lost before its flush");
    wait_power_state(POWER_ON, "power-up after the lost flush");
    full_entry_tile(1'b1, "compressed tile after the lost flush");

    // Stall the write-out after beat 251, so that beat 254 and quad 255 sit in the domain
    note("phase: fault with quad 255 inside the domain and out_ready low");
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(64, 64, 4, 10, 10);
    wait_sent();
    ready_stop_tile = model.tile_number;
    ready_stop_index = 251;
    stimulus.close();
    wait_ready_stop("flush up to beat 251");

    // Merge a single-sample tile behind it, which the fault must not lose
    set = stimulus.random_set(1'b0, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(48, 64, 4, 10, 10);
    wait_sent();
    repeat (40) @(posedge gclk);
    supply_fault("fault with quad 255 inside the domain", 1'b1);
    repeat (20) @(posedge gclk);
    ready_low = 1'b0;
    clear_after_fault("after the fault at the last quad");

    // Check the beat addresses of that tile and the next
    stimulus.random_quads(16, 64, 4, 10, 10);
    stimulus.close();
    set = stimulus.random_set(1'b0, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(48, 64, 4, 10, 10);
    stimulus.close();
    wait_idle("tile closed by the fault and two single-sample tiles");
    power_up();
    full_entry_tile(1'b1, "compressed tile after the two single-sample tiles");

    // Queue an MSAA tile behind a merging one, lose the merging one and ask for power again
    note("phase: fault with an MSAA tile queued behind a merging one");
    set = stimulus.random_set(1'b1, 1'b0);
    queued = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    apply_set(queued);
    stimulus.open(set);
    merge_until_fault("merging tile with one queued behind");
    stimulus.close();
    clear_after_fault("after the fault with a tile queued");
    ahb_write(REG_POWER, 32'h1);
    settle_wait();
    check_status("power requested with the lost tile ahead of the queued one");
    queue_full_entry_tile(queued);
    finish_full_entry_tile("queued tile after the fault");
    wait_power_state(POWER_ON, "power-up behind the lost tile");
    check_registers("after the queued tile");

    // Drop good during UP, while an MSAA tile waits for ON
    // Good is held for two gclk cycles, which the sequencer sees inside UP, since ON
    // comes five cycles after good is seen.
    note("phase: fault during UP with an MSAA tile waiting");
    power_down();
    queued = stimulus.random_set(1'b1, 1'b1);
    apply_set(queued);
    queue_full_entry_tile(queued);
    repeat (100) @(posedge gclk);
    ahb_write(REG_POWER, 32'h1);
    tile = 0;
    while (msaa_power_good !== 1'b1) begin
      @(posedge gclk);
      if (++tile > 4000)
        abort("power good did not rise in 4000 cycles");
    end
    repeat (2) @(posedge gclk);
    #0.3;
    supply_fault("fault during UP", 1'b0);
    settle_wait();
    check_status("after the fault during UP");
    clear_after_fault("after the fault during UP, REQUEST cleared");
    ahb_write(REG_POWER, 32'h1);
    finish_full_entry_tile("tile that waited through the fault");
    wait_power_state(POWER_ON, "power-up after the fault during UP");
    check_registers("after the fault during UP");

    // Clear REQUEST while an MSAA tile flushes, with out_ready high and then low
    note("phase: power-down requested during an MSAA flush");
    set = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(80, 64, 4, 10, 10);
    wait_sent();
    tile = model.tile_number;
    stimulus.close();
    while (beat_tile != tile)
      @(posedge gclk);
    ahb_write(REG_POWER, 32'h0);
    settle_wait();
    check_status("power-down requested during a compressed flush");
    wait_idle("compressed flush in DOWN");
    wait_power_state(POWER_OFF, "power-down after the compressed flush");
    power_up();
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(80, 64, 4, 10, 10);
    wait_sent();
    ready_stop_tile = model.tile_number;
    ready_stop_index = 30;
    stimulus.close();
    wait_ready_stop("resolved flush up to beat 30");
    ahb_write(REG_POWER, 32'h0);
    settle_wait();
    check_status("power-down requested with the flush stalled");
    repeat (300) @(posedge gclk);
    check_status("still in DOWN with the flush stalled");
    ready_low = 1'b0;
    wait_idle("stalled resolved flush in DOWN");
    wait_power_state(POWER_OFF, "power-down after the stalled flush");
    power_up();
    full_entry_tile(1'b0, "resolved tile after the power-downs");
  endtask

  // Power request handshake

  // A pin change must show in STATUS.POWER_STATE within this time, which covers the lag
  // of the pin and of the state copy behind the sequencer, a few hclk cycles each.
  localparam real REQUEST_SETTLE_NS = 30.0;

  bit request_checks;
  bit status_polling;
  bit fault_allowed;
  bit fault_reported;
  bit good_low_awaited;
  bit good_answered;
  bit core_reset_seen;
  int request_rises;
  realtime request_changed_at;
  realtime request_rose_at;
  realtime request_fell_at;
  realtime core_reset_at;
  bit [2:0] status_run_state;
  realtime status_run_start;
  realtime status_reported_since;
  int status_samples;

  // Check every edge of the request against power good, across both resets
  // Only grst_n may drop a request that good has not yet answered.
  task automatic run_request_monitor();
    logic last_request;
    last_request = msaa_power_request;
    forever begin
      @(msaa_power_request or msaa_power_good or grst_n);
      if (!request_checks) begin
        last_request = msaa_power_request;
        continue;
      end
      if ($isunknown(msaa_power_request))
        fail("msaa_power_request is unknown");
      if (msaa_power_good === 1'b0)
        good_low_awaited = 1'b0;
      if (msaa_power_good === 1'b1)
        good_answered = 1'b1;
      if (grst_n !== 1'b1)
        core_reset_seen = 1'b1;
      if (last_request === 1'b1 && msaa_power_request === 1'b0) begin
        request_fell_at = $realtime;
        good_low_awaited = msaa_power_good !== 1'b0;
        if (!good_answered && !core_reset_seen && scan_mode === 1'b0)
          fail($sformatf("msaa_power_request fell before msaa_power_good answered its rise at %0.3f ns", request_rose_at));
      end
      if (last_request !== 1'b1 && msaa_power_request === 1'b1) begin
        request_rises++;
        request_rose_at = $realtime;
        good_answered = 1'b0;
        core_reset_seen = grst_n !== 1'b1;
        if (good_low_awaited && scan_mode === 1'b0)
          fail($sformatf("msaa_power_request rose again before msaa_power_good fell after the request's fall at %0.3f ns",
                         request_fell_at));
      end
      if (msaa_power_request !== last_request)
        request_changed_at = $realtime;
      last_request = msaa_power_request;
    end
  endtask

  // Check the pin and POWER_FAULT at every STATUS read on the port
  // The pin must be 1 exactly in UP, ON and DOWN. A mismatch counts once it has lasted
  // REQUEST_SETTLE_NS since the pin last changed and since the state was first read.
  // In OFF the pin may keep its level through grst_n, so the time counts from the release.
  task automatic run_status_monitor();
    bit read_phase;
    bit [2:0] state;
    bit want;
    realtime since;
    read_phase = 1'b0;
    forever begin
      @(posedge hclk);
      if (grst_n !== 1'b1)
        core_reset_at = $realtime;
      if (read_phase && hresetn === 1'b1 && request_checks) begin
        state = hrdata[2:0];
        status_samples++;
        if (state != status_run_state) begin
          status_run_state = state;
          status_run_start = $realtime;
        end

        // Check the fault bit
        if (hrdata[5] === 1'b1 && !fault_allowed && !fault_reported) begin
          fail($sformatf("STATUS reads POWER_FAULT 1 in state %s", power_state_name(state)));
          fault_reported = 1'b1;
        end

        // Check the pin against the state
        want = state == POWER_UP || state == POWER_ON || state == POWER_DOWN;
        since = request_changed_at > status_run_start ? request_changed_at : status_run_start;
        if (state == POWER_OFF && core_reset_at > since)
          since = core_reset_at;
        if (msaa_power_request !== want && scan_mode === 1'b0 && $realtime - since >= REQUEST_SETTLE_NS
            && since != status_reported_since) begin
          fail($sformatf("msaa_power_request has been %b since %0.3f ns while STATUS reads %s", msaa_power_request,
                         since, power_state_name(state)));
          status_reported_since = since;
        end
      end
      read_phase = hresetn === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1 && hwrite === 1'b0
                && {haddr[11:2], 2'b00} == REG_STATUS;
    end
  endtask

  // Read STATUS whenever the bus is free
  // Wait past an edge after each read, so that a queued transfer takes the bus first.
  task automatic run_status_poller();
    bit [31:0] status;
    forever begin
      @(posedge hclk);
      #0.1;
      if (status_polling)
        ahb_read(REG_STATUS, status);
    end
  endtask

  // Start the handshake supply model and the checks
  task automatic start_request_checks();
    pmic_rise_ps = 1;
    pmic_fall_ps = 1;
    pmic_handshake = 1'b1;
    good_low_awaited = 1'b0;
    good_answered = 1'b0;
    core_reset_seen = 1'b0;
    request_rises = 0;
    request_changed_at = $realtime;
    request_rose_at = 0.0;
    request_fell_at = 0.0;
    core_reset_at = 0.0;
    status_run_state = 3'd7;
    status_run_start = $realtime;
    status_reported_since = -1.0;
    status_samples = 0;
    request_checks = 1'b1;
    fork
      run_request_monitor();
      run_status_monitor();
      run_status_poller();
    join_none
    status_polling = 1'b1;
    note("PMIC answers each edge of the request, pin and STATUS checked at every read");
  endtask

  task automatic stop_request_checks();
    status_polling = 1'b0;
    note($sformatf("%0d STATUS reads checked, msaa_power_request rose %0d times", status_samples, request_rises));
    if (status_samples < 100)
      fail($sformatf("only %0d STATUS reads were checked", status_samples));
  endtask

  // Wait until the state is OFF, the request low and power good low
  task automatic wait_request_rest(string what);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[2:0] == POWER_OFF && msaa_power_request === 1'b0 && msaa_power_good === 1'b0)
        break;
      if ($realtime - start > 3000)
        abort($sformatf("%s: OFF with the request and good low not reached in 3 us, STATUS 0x%08h, request %b, good %b",
                        what, status, msaa_power_request, msaa_power_good));
      repeat (4) @(posedge hclk);
    end
  endtask

  // Write REQUEST 1 and 0 in consecutive transfers in OFF
  // The pin may answer with one pulse, held from UP to SAFE and then low until good falls.
  task automatic request_pulse(int unsigned rise_ps, int unsigned fall_ps, string what);
    int rises;
    realtime start;
    note($sformatf("phase: %s, PMIC rise %0d ps and fall %0d ps", what, rise_ps, fall_ps));
    pmic_rise_ps = rise_ps;
    pmic_fall_ps = fall_ps;
    rises = request_rises;
    start = $realtime;
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, REG_POWER, 32'h1));
    ahb_ops.push_back(ahb_op(1'b1, REG_POWER, 32'h0));
    ahb_run();
    model.write_register(REG_POWER, 32'h1);
    model.write_register(REG_POWER, 32'h0);

    // Give the PMIC time for both answers
    while ($realtime - start < real'(rise_ps + fall_ps) / 1000.0 + 200.0)
      @(posedge hclk);
    wait_request_rest(what);
    if (request_rises - rises > 1)
      fail($sformatf("%s: msaa_power_request rose %0d times for one pulse of REQUEST", what, request_rises - rises));
    else
      note($sformatf("%s: msaa_power_request rose %0d times", what, request_rises - rises));
    check_status(what);
  endtask

  // Pulse REQUEST in OFF with a fast PMIC and with slow answers
  task automatic request_case_off();
    tile_set_t set;
    fault_allowed = 1'b0;
    fault_reported = 1'b0;
    request_pulse(1, 1, "REQUEST 1 then 0 in OFF");
    request_pulse(1, 400000, "REQUEST 1 then 0 in OFF, good falls late");
    request_pulse(400000, 400000, "REQUEST 1 then 0 in OFF, slow PMIC");

    // Merge an MSAA tile after the pulses
    note("phase: MSAA tile after the pulses");
    pmic_rise_ps = 1;
    pmic_fall_ps = 1;
    power_up();
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(32, 32, 4, 10, 10);
    stimulus.close();
    wait_idle("tile after the pulses");
    check_registers("after the pulses");
  endtask

  // Assert grst_n in SAFE while good is still high, with REQUEST set again
  task automatic request_case_reset();
    tile_set_t set;
    realtime start;
    fault_allowed = 1'b0;
    fault_reported = 1'b0;
    pmic_rise_ps = 1;
    pmic_fall_ps = 1;
    power_up();

    // Power down with a PMIC that answers each edge after 400 ns
    note("phase: REQUEST cleared, then set again in SAFE");
    pmic_rise_ps = 400000;
    pmic_fall_ps = 400000;
    ahb_write(REG_POWER, 32'h0);
    start = $realtime;
    while (msaa_power_request !== 1'b0) begin
      @(posedge hclk);
      if ($realtime - start > 300)
        abort("msaa_power_request did not fall after REQUEST was cleared");
    end
    start = $realtime;
    while ($realtime - start < 30.0)
      @(posedge hclk);
    model.power_settle(1'b0, msaa_power_good, msaa_busy());
    ahb_write(REG_POWER, 32'h1);
    start = $realtime;
    while ($realtime - start < 25.0)
      @(posedge hclk);
    if (msaa_power_good !== 1'b1)
      fail("msaa_power_good fell before grst_n, so the reset does not meet good high");

    // Reset the core for 20 ns
    note("phase: grst_n in SAFE with good still high");
    assert_core_reset();
    #20;
    release_core_reset();

    // Check OFF with the request low while good still answers the last fall
    check_registers("after grst_n with good still high");
    if (msaa_power_good !== 1'b1)
      fail("msaa_power_good fell before the registers were read after grst_n");

    // Merge an MSAA tile through the power-up
    note("phase: MSAA tile through the power-up");
    set = stimulus.make_set(1'b1, 1'b1, $urandom, $urandom);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(40, 64, 4, 10, 10);
    stimulus.close();
    wait_idle("MSAA tile after grst_n");
    wait_power_state(POWER_ON, "power-up after grst_n");
    check_registers("after the tile behind grst_n");
  endtask

  // Fail the rail in OFF with REQUEST set while a lost tile is open
  task automatic request_case_rail();
    tile_set_t set;
    int start;
    fault_allowed = 1'b0;
    fault_reported = 1'b0;
    pmic_rise_ps = 1;
    pmic_fall_ps = 1;
    power_up();

    // Lose an open MSAA tile at a rail failure
    note("phase: rail failure with an MSAA tile open");
    set = stimulus.make_set(1'b1, 1'b0, $urandom, $urandom);
    apply_set(set);
    stimulus.open(set);
    start = quads_accepted;
    stimulus.layer(0, 30, 1, 16'hFFFF);
    wait_accepted(start + 30, "quads before the rail failure");
    repeat (20) @(posedge gclk);
    fault_allowed = 1'b1;
    supply_fault("rail failure in ON", 1'b1);
    clear_after_fault("REQUEST cleared after the rail failure");

    // Set REQUEST with the lost tile open, then fail the rail again
    note("phase: REQUEST set with the lost tile open, rail fails again");
    ahb_write(REG_POWER, 32'h1);
    settle_wait();
    check_status("REQUEST set with the lost tile open");
    repeat (100) @(posedge gclk);
    pmic_dropout = 1'b1;
    repeat (40) @(posedge hclk);
    pmic_dropout = 1'b0;
    note("power good dropped again");

    // Close the lost tile, then clear REQUEST and set it again
    note("phase: lost tile closed, REQUEST cleared and set again");
    stimulus.close();
    wait_idle("lost tile closed");
    ahb_write(REG_POWER, 32'h0);
    settle_wait();
    ahb_write(REG_POWER, 32'h1);
    wait_power_state(POWER_ON, "power-up after the second rail failure");
    fault_allowed = 1'b0;
    check_status("after the power-up");

    // Merge an MSAA tile on the restored rail
    note("phase: MSAA tile after the recovery");
    set = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(32, 32, 4, 10, 10);
    stimulus.close();
    wait_idle("tile after the recovery");
    check_registers("after the recovery");
  endtask

  task automatic test_power_request(bit off_case, bit reset_case, bit rail_case);
    start_request_checks();
    if (off_case)
      request_case_off();
    if (reset_case)
      request_case_reset();
    if (rail_case)
      request_case_rail();
    stop_request_checks();
  endtask

  // Requests kept through grst_n

  // Expect OFF to drop the kept request within the pin's settle time after the release
  task automatic expect_kept_request_drop(string what);
    realtime start;
    start = $realtime;
    while (msaa_power_request !== 1'b0) begin
      @(posedge hclk);
      if ($realtime - start > REQUEST_SETTLE_NS) begin
        fail($sformatf("%s: msaa_power_request still high %0.1f ns after grst_n rose", what, REQUEST_SETTLE_NS));
        return;
      end
    end
    note($sformatf("%s: msaa_power_request fell %0.1f ns after grst_n rose", what, $realtime - start));
  endtask

  task automatic test_kept_request();
    tile_set_t set;
    realtime start;
    start_request_checks();
    fault_allowed = 1'b0;
    fault_reported = 1'b0;
    pmic_rise_ps = 1;
    pmic_fall_ps = 1;
    power_up();

    // Clear REQUEST while grst_n holds the core in ON
    note("phase: REQUEST cleared during grst_n from ON");
    assert_core_reset();
    ahb_write(REG_POWER, 32'h0);
    for (int n = 0; n < 8; n++) begin
      @(posedge hclk);
      if (msaa_power_request !== 1'b1)
        fail("msaa_power_request fell during grst_n");
    end
    release_core_reset();
    expect_kept_request_drop("REQUEST at 0 after grst_n");
    wait_request_rest("request dropped after grst_n");
    check_registers("kept request dropped with REQUEST at 0");

    // Power up again and merge an MSAA tile
    note("phase: MSAA tile after the dropped request");
    power_up();
    set = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(32, 32, 4, 10, 10);
    stimulus.close();
    wait_idle("tile after the dropped request");
    check_registers("after the tile behind the dropped request");
    power_down();

    // Reset the core in UP before good answers the request
    note("phase: grst_n in UP before good rises");
    pmic_rise_ps = 400000;
    ahb_write(REG_POWER, 32'h1);
    start = $realtime;
    while (msaa_power_request !== 1'b1) begin
      @(posedge hclk);
      if ($realtime - start > 300)
        abort("msaa_power_request did not rise after REQUEST was set");
    end
    settle_wait();
    check_status("UP waiting for good");
    if (msaa_power_good !== 1'b0)
      fail("msaa_power_good rose before grst_n, so the reset does not meet an unanswered request");
    assert_core_reset();
    #20;
    release_core_reset();
    expect_kept_request_drop("good low after grst_n");

    // Let the new request reach ON and merge an MSAA tile
    note("phase: MSAA tile after the second power-up");
    wait_power_state(POWER_ON, "power-up after the unanswered request");
    check_status("after the power-up behind grst_n");
    pmic_rise_ps = 1;
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(32, 32, 4, 10, 10);
    stimulus.close();
    wait_idle("tile after the second power-up");
    check_registers("after the tile behind the second power-up");
    stop_request_checks();
  endtask

  task automatic test_reset_core();
    tile_set_t set;
    tile_set_t next;
    bit [31:0] control;
    bit apply_done;
    int waited;
    int accepted_before;
    longint released_at;
    power_up();

    // Build up an overflow count
    note("phase: overflow tile ahead of the reset");
    set = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    stimulus.open(set);
    stimulus.layer(0, 72, 1, {4{4'b0001}});
    stimulus.layer(0, 72, 2, {4{4'b0010}});
    stimulus.close();
    wait_idle("overflow tile");
    check_registers("before the reset");

    // Flush one tile and merge the next
    note("phase: traffic up to the reset");
    ready_percent = 50;
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(60, 64, 4, 10, 10);
    stimulus.close();
    set = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    stimulus.open(set);

    // Drop grst_n with an APPLY crossing and a beat and a quad offered
    next = stimulus.random_set(1'b1, 1'b0);
    apply_done = 1'b0;
    fork
      begin
        ahb_acquire();
        ahb_ops.push_back(ahb_op(1'b1, REG_MODE, {30'b0, next.compressed, next.msaa}));
        ahb_ops.push_back(ahb_op(1'b1, REG_BASE, next.base));
        ahb_ops.push_back(ahb_op(1'b1, REG_CLEAR, next.clear));
        ahb_ops.push_back(ahb_op(1'b1, REG_CONTROL, 32'h1));
        ahb_run();
        apply_done = 1'b1;
      end
    join_none
    waited = 0;
    forever begin
      @(posedge gclk);
      #0.4;
      if (apply_done && out_valid === 1'b1 && offering)
        break;
      if (stimulus.requests.size() < 2)
        stimulus.quad(8'($urandom), stimulus.palette_colors(4), stimulus.random_coverage(10, 10));
      waited++;
      if (waited > 5000)
        abort("no beat offered before the core reset");
    end
    model.write_register(REG_MODE, {30'b0, next.compressed, next.msaa});
    model.write_register(REG_BASE, next.base);
    model.write_register(REG_CLEAR, next.clear);
    assert_core_reset();

    // Check the hclk side during the reset
    note("phase: core in reset");
    stimulus.open(next);
    model.apply();
    stimulus.quad(8'h37, stimulus.palette_colors(4), stimulus.random_coverage(0, 10), 3);
    repeat (8) @(posedge hclk);
    ahb_read(REG_CONTROL, control);
    if (control !== 32'h0)
      fail($sformatf("CONTROL reads 0x%08h with the core in reset, expected APPLY_BUSY clear", control));
    for (int n = 0; n < 6; n++) begin
      @(posedge hclk);
      if (msaa_power_request !== 1'b1)
        fail("msaa_power_request fell during grst_n with REQUEST at 1");
    end
    if (!offering)
      fail("no quad is offered when grst_n is released");
    accepted_before = quads_accepted;
    release_core_reset();
    released_at = gclk_cycle;

    // Apply the set for the waiting quad
    note("phase: quad in the first cycle after release");
    repeat (6) @(posedge gclk);
    ahb_write(REG_CONTROL, 32'h1);
    wait_accepted(accepted_before + 1, "quad offered at the release");
    note($sformatf("quad offered at the release taken at gclk edge %0d after it", tag_first[3] - released_at));
    stimulus.random_quads(40, 64, 4, 10, 10);
    stimulus.close();
    ready_percent = 100;
    wait_idle("tile after the core reset");
    wait_power_state(POWER_ON, "after the core reset");
    check_registers("after the core reset");
    test_clear_core_reset();
  endtask

  task automatic test_reset_fabric();
    tile_set_t first;
    tile_set_t second;
    tile_set_t last;
    tile_set_t waiting[3];
    bit [31:0] status;
    bit [31:0] new_base;
    int queued_before;
    first = stimulus.random_set(1'b1, 1'b0);
    second = stimulus.random_set(1'b0, 1'b0);
    last = stimulus.random_set(1'b1, 1'b1);
    power_up();

    // Reset the fabric with an APPLY in flight
    note("phase: traffic up to the fabric reset");
    apply_set(first);
    stimulus.open(first);
    ready_percent = 70;
    for (int n = 0; n < 60; n++)
      stimulus.quad(8'(n), stimulus.palette_colors(4), stimulus.random_coverage(5, 10));
    wait_sent();
    queued_before = model.sets_queued();
    for (int n = 0; n < 200; n++)
      stimulus.quad(8'(n + 60), stimulus.palette_colors(4), stimulus.random_coverage(5, 10));
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, REG_MODE, {30'b0, second.compressed, second.msaa}));
    ahb_ops.push_back(ahb_op(1'b1, REG_BASE, second.base));
    ahb_ops.push_back(ahb_op(1'b1, REG_CLEAR, second.clear));
    ahb_ops.push_back(ahb_op(1'b1, REG_CONTROL, 32'h1));
    assert_fabric_reset = 1'b1;
    ahb_run();
    model.fabric_reset();
    note("hresetn asserted with APPLY in flight");

    // Try transfers during the reset
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, REG_POWER, 32'h1));
    ahb_ops.push_back(ahb_op(1'b1, REG_MODE, 32'h3));
    ahb_ops.push_back(ahb_op(1'b0, REG_MODE, 32'h0));
    ahb_run();
    repeat (10) @(posedge hclk);

    // Release with a transfer in the first cycle
    new_base = $urandom;
    ahb_acquire();
    release_fabric_reset = 1'b1;
    ahb_ops.push_back(ahb_op(1'b1, REG_BASE, new_base));
    ahb_ops.push_back(ahb_op(1'b0, REG_BASE, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_MODE, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_POWER, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_CONTROL, 32'h0));
    ahb_run();
    model.write_register(REG_BASE, new_base);
    if (ahb_read_data[0] !== {new_base[31:4], 4'h0})
      fail($sformatf("BASE reads 0x%08h after a write in the first cycle after hresetn, expected 0x%08h",
                     ahb_read_data[0], {new_base[31:4], 4'h0}));
    if (ahb_read_data[1] !== 32'h0 || ahb_read_data[2] !== 32'h0 || ahb_read_data[3] !== 32'h0)
      fail($sformatf("MODE 0x%08h, POWER 0x%08h, CONTROL 0x%08h after hresetn, expected reset values",
                     ahb_read_data[1], ahb_read_data[2], ahb_read_data[3]));
    note("hresetn released, first-cycle write served");
    repeat (6) @(posedge hclk);

    // Find out whether the set was queued
    ahb_read(REG_STATUS, status);
    if (status[9:8] == 2'(queued_before + 1)) begin
      model.apply();
      note("the set in flight was queued");
    end else if (status[9:8] == 2'(queued_before)) begin
      note("the set in flight was dropped");
      apply_set(second);
    end else begin
      fail($sformatf("SETS_QUEUED is %0d after hresetn, expected %0d or %0d", status[9:8], queued_before, queued_before + 1));
    end
    stimulus.close();
    stimulus.open(second);
    stimulus.random_quads(60, 64, 4, 10, 10);
    stimulus.close();
    wait_idle("tiles across the fabric reset");
    ready_percent = 100;
    wait_power_state(POWER_OFF, "power-down after hresetn");
    check_registers("after the fabric reset");

    // Reset the fabric while an APPLY waits for a free slot
    note("phase: fabric reset with the set queue full");
    power_up();
    waiting[0] = stimulus.random_set(1'b1, 1'b0);
    waiting[1] = stimulus.random_set(1'b0, 1'b0);
    waiting[2] = stimulus.random_set(1'b1, 1'b1);
    apply_set(waiting[0]);
    apply_set(waiting[1]);
    stimulus.open(waiting[0]);
    stimulus.random_quads(20, 32, 4, 10, 10);
    wait_sent();
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, REG_MODE, {30'b0, waiting[2].compressed, waiting[2].msaa}));
    ahb_ops.push_back(ahb_op(1'b1, REG_BASE, waiting[2].base));
    ahb_ops.push_back(ahb_op(1'b1, REG_CLEAR, waiting[2].clear));
    ahb_ops.push_back(ahb_op(1'b1, REG_CONTROL, 32'h1));
    ahb_ops.push_back(ahb_op(1'b0, REG_CONTROL, 32'h0));
    ahb_run();
    if (ahb_read_data[0] !== 32'h1)
      fail("APPLY_BUSY is clear with two sets queued");
    repeat (20) @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    model.fabric_reset();
    repeat (10) @(posedge hclk);
    ahb_acquire();
    release_fabric_reset = 1'b1;
    ahb_ops.push_back(ahb_op(1'b0, REG_CONTROL, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_CONTROL, 32'h0));
    ahb_run();
    if (ahb_read_data[0] !== 32'h0 || ahb_read_data[1] !== 32'h0)
      fail($sformatf("CONTROL reads 0x%08h and 0x%08h after hresetn, expected its reset value", ahb_read_data[0], ahb_read_data[1]));
    settle_wait();
    ahb_read(REG_STATUS, status);
    if (status[9:8] != 2'd2)
      fail($sformatf("SETS_QUEUED is %0d after hresetn with the queue full, expected 2", status[9:8]));

    // The dropped set must not take the slot that the next tile end frees
    stimulus.close();
    wait_idle("tile ending after the fabric reset");
    ahb_read(REG_STATUS, status);
    if (status[9:8] != model.sets_queued())
      fail($sformatf("SETS_QUEUED is %0d after the tile end, expected %0d", status[9:8], model.sets_queued()));
    else
      note($sformatf("the waiting APPLY was dropped, %0d set queued", status[9:8]));
    stimulus.open(waiting[1]);
    stimulus.random_quads(20, 32, 4, 10, 10);
    stimulus.close();
    wait_idle("single-sample tile after the fabric reset");
    wait_power_state(POWER_OFF, "power-down after the second hresetn");
    check_registers("after the second fabric reset");

    // Run a tile afterwards
    note("phase: MSAA tile after the fabric reset");
    power_up();
    apply_set(last);
    stimulus.open(last);
    stimulus.random_quads(60, 64, 4, 10, 10);
    stimulus.close();
    wait_idle("tile after the fabric reset");
    check_registers("at the end");
    test_clear_fabric_reset();
  endtask

  task automatic test_registers();
    bit [31:0] patterns[4];
    bit [11:0] unlisted[7];
    tile_set_t sets[5];
    ahb_op_t op;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    unlisted = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h404, 12'h808, 12'hFFC};
    pmic_rise_ps = 200000;

    note("phase: reset values");
    check_registers("reset values");
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'h0, "unlisted address after reset");

    // Read back writable fields
    note("phase: read and write");
    foreach (patterns[i]) begin
      ahb_write(REG_MODE, patterns[i]);
      ahb_write(REG_BASE, patterns[i]);
      ahb_write(REG_CLEAR, patterns[i]);
      check_registers($sformatf("pattern 0x%08h", patterns[i]));
    end
    ahb_write(REG_POWER, 32'hFFFF_FFFE);
    ahb_write(REG_CONTROL, 32'hFFFF_FFFE);
    check_registers("after writes with bit 0 clear");

    // Write read-only and unlisted addresses
    note("phase: read-only and unlisted addresses");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_OVERFLOW_COUNT, 32'hFFFF_FFFF);
    ahb_write(REG_CONFIG, 32'hFFFF_FFF8);
    foreach (unlisted[i])
      ahb_write(unlisted[i], 32'hFFFF_FFFF);
    check_registers("after writes to read-only and unlisted addresses");
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'h0, "unlisted address after a write");

    // Use byte addresses and narrow sizes
    note("phase: byte address and size ignored");
    ahb_acquire();
    op = ahb_op(1'b1, REG_CLEAR + 12'h1, 32'h1234_5678);
    op.size = 3'd0;
    ahb_ops.push_back(op);
    op = ahb_op(1'b0, REG_CLEAR + 12'h2, 32'h0);
    op.size = 3'd1;
    ahb_ops.push_back(op);
    op = ahb_op(1'b1, REG_BASE + 12'h3, 32'hCAFE_F00D);
    op.size = 3'd0;
    ahb_ops.push_back(op);
    ahb_ops.push_back(ahb_op(1'b0, REG_BASE + 12'h1, 32'h0));
    ahb_run();
    model.write_register(REG_CLEAR, 32'h1234_5678);
    model.write_register(REG_BASE, 32'hCAFE_F00D);
    if (ahb_read_data[0] !== 32'h1234_5678 || ahb_read_data[1] !== 32'hCAFE_F000)
      fail($sformatf("narrow accesses read 0x%08h and 0x%08h", ahb_read_data[0], ahb_read_data[1]));

    // Send unselected and idle transfers
    note("phase: unselected and idle transfers");
    ahb_acquire();
    op = ahb_op(1'b1, REG_MODE, 32'h3);
    op.select = 1'b0;
    ahb_ops.push_back(op);
    op = ahb_op(1'b1, REG_CLEAR, 32'h0BAD_0BAD);
    op.trans = TRANS_IDLE;
    ahb_ops.push_back(op);
    op = ahb_op(1'b0, REG_MODE, 32'h0);
    op.select = 1'b0;
    ahb_ops.push_back(op);
    ahb_ops.push_back(ahb_op(1'b0, REG_MODE, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_CLEAR, 32'h0));
    ahb_run();
    if (ahb_read_data.size() != 2 || ahb_read_data[0] !== {30'b0, model.mode_register} || ahb_read_data[1] !== model.clear_register)
      fail("an unselected or idle transfer was taken");

    // Hold writes of 0 behind another slave's writes of 1 in wait states, so that
    // a slave that ignores hready takes the wrong data.
    note("phase: address phase held by another slave's wait states");
    ahb_acquire();
    op = ahb_op(1'b1, REG_CONTROL, 32'h1);
    op.select = 1'b0;
    op.waits = 2'd2;
    ahb_ops.push_back(op);
    ahb_ops.push_back(ahb_op(1'b1, REG_CONTROL, 32'h0));
    op = ahb_op(1'b1, REG_POWER, 32'h1);
    op.select = 1'b0;
    op.waits = 2'd3;
    ahb_ops.push_back(op);
    ahb_ops.push_back(ahb_op(1'b1, REG_POWER, 32'h0));
    op = ahb_op(1'b1, REG_MODE, 32'h3);
    op.select = 1'b0;
    op.waits = 2'd1;
    ahb_ops.push_back(op);
    ahb_ops.push_back(ahb_op(1'b0, REG_MODE, 32'h0));
    ahb_run();
    if (ahb_read_data[0] !== {30'b0, model.mode_register})
      fail($sformatf("MODE reads 0x%08h after another slave's wait states", ahb_read_data[0]));
    settle_wait();
    check_registers("after another slave's wait states");

    // Pipeline writes and reads
    note("phase: pipelined accesses and an incrementing burst");
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, REG_MODE, 32'h1));
    ahb_ops.push_back(ahb_op(1'b0, REG_MODE, 32'h0));
    ahb_ops.push_back(ahb_op(1'b1, REG_MODE, 32'h2));
    ahb_ops.push_back(ahb_op(1'b1, REG_CLEAR, 32'h8899_AABB));
    ahb_ops.push_back(ahb_op(1'b0, REG_MODE, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_CLEAR, 32'h0));
    ahb_run();
    model.write_register(REG_MODE, 32'h2);
    model.write_register(REG_CLEAR, 32'h8899_AABB);
    if (ahb_read_data[0] !== 32'h1 || ahb_read_data[1] !== 32'h2 || ahb_read_data[2] !== 32'h8899_AABB)
      fail($sformatf("pipelined reads give 0x%08h 0x%08h 0x%08h", ahb_read_data[0], ahb_read_data[1], ahb_read_data[2]));
    ahb_acquire();
    for (int i = 0; i < 6; i++) begin
      op = ahb_op(i < 3, REG_MODE + 12'(4 * (i % 3)), 32'h1357_9BDF + 32'(i));
      op.trans = i % 3 == 0 ? TRANS_NONSEQ : TRANS_SEQ;
      op.burst = 3'd1;
      ahb_ops.push_back(op);
    end
    ahb_run();
    for (int i = 0; i < 3; i++)
      model.write_register(REG_MODE + 12'(4 * i), 32'h1357_9BDF + 32'(i));
    for (int i = 0; i < 3; i++)
      if (ahb_read_data[i] !== model.read_register(REG_MODE + 12'(4 * i), 1'b0))
        fail($sformatf("burst read %0d gives 0x%08h", i, ahb_read_data[i]));

    // Follow power-up and GOOD in STATUS
    note("phase: STATUS during power-up and GOOD");
    ahb_write(REG_POWER, 32'h1);
    settle_wait();
    check_status("in UP");
    wait_power_state(POWER_ON, "power-up");
    check_status("in ON");
    pmic_rise_ps = 40000;
    power_down();
    pmic_force_good = 1'b1;
    settle_wait();
    check_status("good forced high in OFF");
    pmic_force_good = 1'b0;
    settle_wait();
    check_status("good low again in OFF");

    // Fill the set queue and apply while busy
    note("phase: APPLY queue and APPLY_BUSY");
    power_up();
    foreach (sets[i])
      sets[i] = stimulus.random_set(i != 1, i == 2);
    apply_set(sets[0]);
    check_status("one set queued");
    apply_set(sets[1]);
    check_status("two sets queued");
    ahb_acquire();
    for (int i = 2; i <= 3; i++) begin
      ahb_ops.push_back(ahb_op(1'b1, REG_MODE, {30'b0, sets[i].compressed, sets[i].msaa}));
      ahb_ops.push_back(ahb_op(1'b1, REG_BASE, sets[i].base));
      ahb_ops.push_back(ahb_op(1'b1, REG_CLEAR, sets[i].clear));
      ahb_ops.push_back(ahb_op(1'b1, REG_CONTROL, 32'h1));
    end
    ahb_run();
    model.apply();
    model.write_register(REG_MODE, {30'b0, sets[3].compressed, sets[3].msaa});
    model.write_register(REG_BASE, sets[3].base);
    model.write_register(REG_CLEAR, sets[3].clear);
    repeat (40) @(posedge hclk);
    check_registers("third set waiting, fourth ignored");

    // Let each tile end admit a set
    for (int t = 0; t < 3; t++) begin
      stimulus.open(sets[t]);
      stimulus.random_quads(16, 32, 4, 10, 10);
      stimulus.close();
      wait_idle($sformatf("register tile %0d", t));
      check_status($sformatf("after register tile %0d", t));
    end
    check_registers("queue drained");

    // Apply twice in consecutive cycles
    note("phase: APPLY twice in consecutive cycles");
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, REG_CONTROL, 32'h1));
    ahb_ops.push_back(ahb_op(1'b1, REG_CONTROL, 32'h1));
    ahb_run();
    model.apply();
    repeat (20) @(posedge hclk);
    check_registers("after a repeated APPLY");
    sets[4] = stimulus.make_set(model.mode_register[0], model.mode_register[1], model.base_register, model.clear_register);
    stimulus.open(sets[4]);
    stimulus.random_quads(16, 32, 4, 10, 10);
    stimulus.close();
    wait_idle("last register tile");
    check_registers("at the end");
    test_clear_writes();
  endtask

  task automatic test_workload();
    tile_set_t set;
    bit [127:0] colors;
    bit [15:0] coverage;
    longint flush;
    set = stimulus.make_set(1'b1, 1'b0, 32'h8000_0000, stimulus.palette[2]);
    power_up();
    apply_set(set);
    stimulus.open(set);

    // Send four raster passes of the shading mix: two colors a pixel, full coverage three times in four
    note("phase: 1,024 quads back to back");
    for (int pass = 0; pass < 4; pass++)
      for (int q = 0; q < QUADS; q++) begin
        for (int p = 0; p < 4; p++) begin
          colors[32 * p +: 32] = stimulus.pixel_color(q, p, $urandom_range(1));
          coverage[4 * p +: 4] = $urandom_range(3) != 0 ? 4'hF : 4'($urandom_range(14, 1));
        end
        stimulus.quad(8'(q), colors, coverage, 1);
      end
    stimulus.close();

    // Flush with no quads behind
    note("phase: resolved flush with no quads");
    wait_idle("workload tile");
    flush = last_flush_cycles();
    read_config();
    $display("FIGURE quad_interval %0.3f", tag_interval(1));
    $display("FIGURE flush_cycles %0d", flush);
    $display("FIGURE resolve_lanes %0d", model.resolve_lanes);

    // Hold the stated rates: one quad every two cycles, and 1,024/R cycles a resolved flush
    if (tag_interval(1) > 2.0)
      fail($sformatf("quad interval %0.3f is above 2 cycles", tag_interval(1)));
    if (flush > 1024 / int'(model.resolve_lanes))
      fail($sformatf("resolved flush takes %0d cycles, above %0d", flush, 1024 / int'(model.resolve_lanes)));
    check_registers("after the workload");
  endtask

  // Overflow count clears

  // Open an MSAA tile that holds every extension entry, with pixel (q + 1) % 4 of every
  // quad ready to overflow
  task automatic open_overflow_tile(string what);
    tile_set_t set;
    set = stimulus.make_set(1'b1, 1'b0, $urandom, stimulus.palette[0]);
    apply_set(set);
    stimulus.open(set);
    stimulus.extension_layers(10);
    stimulus.overflow_ready(12);
    wait_idle(what);
    if (model.own_entries != EXTENSION_ENTRIES)
      fail($sformatf("%s: the tile holds %0d extension entries where all %0d were meant", what, model.own_entries, EXTENSION_ENTRIES));
  endtask

  // Send overflowing quads a fixed number of cycles apart, or back to back at 0
  task automatic send_overflows(int count, int spacing);
    offer_spacing = spacing;
    stimulus.overflow_quads(count, 13);
  endtask

  task automatic wait_overflows(string what);
    wait_idle(what);
    offer_spacing = 0;
  endtask

  task automatic push_idle_cycles(int cycles);
    ahb_op_t op;
    for (int c = 0; c < cycles; c++) begin
      op = ahb_op(1'b0, REG_MODE, 32'h0);
      op.select = 1'b0;
      ahb_ops.push_back(op);
    end
  endtask

  // Write OVERFLOW_COUNT, gap idle cycles between writes, then read OVERFLOW_COUNT and
  // STATUS in turn every cycle, which the clear monitor checks read by read
  task automatic clear_and_read(int writes, int gap, int reads);
    ahb_acquire();
    for (int w = 0; w < writes; w++) begin
      if (w > 0)
        push_idle_cycles(gap);
      ahb_ops.push_back(ahb_op(1'b1, REG_OVERFLOW_COUNT, $urandom));
    end
    for (int r = 0; r < reads; r++)
      ahb_ops.push_back(ahb_op(1'b0, r % 2 == 0 ? REG_OVERFLOW_COUNT : REG_STATUS, 32'h0));
    ahb_run();
  endtask

  // Write OVERFLOW_COUNT, start hresetn a few cycles later and hold it for three cycles,
  // then read the count and STATUS in the first cycle after the release, or write the
  // count there first
  task automatic clear_then_fabric_reset(int writes, int delay, bit write_after, string what);
    ahb_acquire();
    for (int w = 0; w < writes; w++)
      ahb_ops.push_back(ahb_op(1'b1, REG_OVERFLOW_COUNT, $urandom));
    push_idle_cycles(delay);
    assert_fabric_reset = 1'b1;
    ahb_run();
    model.fabric_reset();
    repeat (2) @(posedge hclk);
    ahb_acquire();
    release_fabric_reset = 1'b1;
    if (write_after)
      ahb_ops.push_back(ahb_op(1'b1, REG_OVERFLOW_COUNT, $urandom));
    ahb_ops.push_back(ahb_op(1'b0, REG_OVERFLOW_COUNT, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS, 32'h0));
    ahb_ops.push_back(ahb_op(1'b1, REG_POWER, 32'h1));
    ahb_run();
    model.write_register(REG_POWER, 32'h1);
    note($sformatf("%s: first reads after hresetn give OVERFLOW_COUNT %0d and STATUS 0x%08h", what,
                   ahb_read_data[0], ahb_read_data[1]));
  endtask

  // Write OVERFLOW_COUNT, assert grst_n a few cycles later for eight hclk cycles, or write
  // again while it is low, then release it with a read of the count and STATUS in the
  // first hclk cycle after
  task automatic clear_then_core_reset(int delay, bit write_in_reset, string what);
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b1, REG_OVERFLOW_COUNT, $urandom));
    push_idle_cycles(delay);
    ahb_run();
    assert_core_reset();
    repeat (3) @(posedge hclk);
    if (write_in_reset)
      ahb_write(REG_OVERFLOW_COUNT, $urandom);
    repeat (5) @(posedge hclk);
    ahb_acquire();
    release_core_at_go = 1'b1;
    ahb_ops.push_back(ahb_op(1'b0, REG_OVERFLOW_COUNT, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS, 32'h0));
    ahb_run();
    note($sformatf("%s: grst_n released, first reads give OVERFLOW_COUNT %0d and STATUS 0x%08h", what,
                   ahb_read_data[0], ahb_read_data[1]));
    if (ahb_read_data[0] !== 32'h0 || ahb_read_data[1][4] !== 1'b0)
      fail($sformatf("%s: the count reads %0d and STATUS.OVERFLOW %b after grst_n, expected 0", what,
                     ahb_read_data[0], ahb_read_data[1][4]));
  endtask

  // Clear in mid-stream, with nothing in flight, and at a saturated count
  task automatic test_overflow_clear();
    int start;
    note("phase: overflow count cleared while overflows stream in");
    open_overflow_tile("tile with every entry held");
    send_overflows(24, 2);
    wait_overflows("overflows before the clears");
    check_registers("before the clears");

    // Clear twice in mid-stream, reading every cycle after each write
    start = quads_accepted;
    send_overflows(240, 2);
    wait_accepted(start + 60, "overflows before the first clear");
    clear_and_read(1, 0, 24);
    wait_accepted(start + 150, "overflows before the second clear");
    clear_and_read(1, 0, 8);
    wait_overflows("overflows across two clears");
    check_registers("after two clears in mid-stream");

    // Clear with nothing in flight, then count single overflows
    note("phase: clear with no overflow in flight");
    clear_and_read(1, 0, 8);
    check_registers("after a quiet clear");
    send_overflows(5, 40);
    wait_overflows("five single overflows");
    check_registers("five overflows after the quiet clear");

    // Saturate at the lanes' full rate, one overflowed quad every two cycles
    note("phase: count saturated at 0xFFFF, then cleared");
    send_overflows(32'hFFFF - int'(model.overflow_count) + 16, 0);
    wait_overflows("overflows up to saturation");
    check_registers("count saturated");
    clear_and_read(1, 0, 16);
    check_registers("saturated count cleared");
    send_overflows(7, 40);
    wait_overflows("overflows after the saturated clear");
    check_registers("count again after the saturated clear");
    note($sformatf("%0d writes to OVERFLOW_COUNT, %0d count reads checked inside a zero window and %0d against the count",
                   model.clear_writes, window_reads, count_reads));
    stimulus.close();
    wait_idle("tile with every entry held");
    check_registers("after the clear tile");
  endtask

  // Check accesses that must not clear, writes while a clear is in flight, and a byte write
  task automatic test_clear_writes();
    ahb_op_t op;
    int start;
    int gaps[5];
    gaps = '{0, 1, 2, 4, 6};
    note("phase: OVERFLOW_COUNT accesses that must not clear it");
    open_overflow_tile("register tile with every entry held");
    send_overflows(30, 2);
    wait_overflows("overflows for the register checks");
    check_registers("thirty overflows");

    // Send unselected and idle writes, then reads held in their address phase by another slave's wait states
    ahb_acquire();
    op = ahb_op(1'b1, REG_OVERFLOW_COUNT, 32'hFFFF_FFFF);
    op.select = 1'b0;
    ahb_ops.push_back(op);
    op = ahb_op(1'b1, REG_OVERFLOW_COUNT, 32'h0);
    op.trans = TRANS_IDLE;
    ahb_ops.push_back(op);
    op = ahb_op(1'b1, REG_OVERFLOW_COUNT, 32'h1);
    op.select = 1'b0;
    op.waits = 2'd2;
    ahb_ops.push_back(op);
    ahb_ops.push_back(ahb_op(1'b0, REG_OVERFLOW_COUNT, 32'h0));
    ahb_ops.push_back(ahb_op(1'b0, REG_STATUS, 32'h0));
    ahb_run();
    if (ahb_read_data[0] !== model.overflow_count || ahb_read_data[1][4] !== 1'b1)
      fail($sformatf("OVERFLOW_COUNT %0d and STATUS.OVERFLOW %b after writes that are not taken, expected %0d and 1",
                     ahb_read_data[0], ahb_read_data[1][4], model.overflow_count));
    check_registers("after writes that are not taken");

    // Write again while the clear is in flight, at several spacings
    note("phase: writes to OVERFLOW_COUNT while a clear is in flight");
    foreach (gaps[i]) begin
      start = quads_accepted;
      send_overflows(200, 2);
      wait_accepted(start + 40, "overflows before the writes");
      clear_and_read(2, gaps[i], 20);
      wait_overflows("overflows across two writes");
      check_registers($sformatf("two writes %0d cycles apart", gaps[i] + 1));
    end
    start = quads_accepted;
    send_overflows(200, 2);
    wait_accepted(start + 40, "overflows before three writes");
    clear_and_read(3, 0, 20);
    wait_overflows("overflows across three writes");
    check_registers("three writes back to back");

    // Write one byte at an odd address, which clears like a word write
    note("phase: byte write to OVERFLOW_COUNT");
    ahb_acquire();
    op = ahb_op(1'b1, REG_OVERFLOW_COUNT + 12'h3, 32'h0);
    op.size = 3'd0;
    ahb_ops.push_back(op);
    op = ahb_op(1'b0, REG_OVERFLOW_COUNT + 12'h2, 32'h0);
    op.size = 3'd1;
    ahb_ops.push_back(op);
    ahb_run();
    if (ahb_read_data[0] !== 32'h0)
      fail($sformatf("OVERFLOW_COUNT reads %0d right after a byte write", ahb_read_data[0]));
    check_registers("after a byte write to OVERFLOW_COUNT");
    note($sformatf("%0d writes to OVERFLOW_COUNT, %0d count reads checked inside a zero window and %0d against the count",
                   model.clear_writes, window_reads, count_reads));
    stimulus.close();
    wait_idle("register tile with every entry held");
    check_registers("after the register clear tile");
  endtask

  // Reset the fabric alone in mid-clear, with reads in the first cycle after each reset and overflows after it
  task automatic test_clear_fabric_reset();
    int start;
    note("phase: hresetn alone in mid-clear");
    open_overflow_tile("tile for the fabric resets");
    send_overflows(20, 2);
    wait_overflows("overflows before the fabric resets");
    check_registers("before the fabric resets");

    // Reset the fabric once the core has cleared, with the acknowledge on its way
    start = quads_accepted;
    send_overflows(200, 2);
    wait_accepted(start + 40, "overflows before the first fabric reset");
    clear_then_fabric_reset(1, 1, 1'b0, "acknowledge on its way");
    wait_overflows("overflows across the first fabric reset");
    check_registers("after hresetn with the acknowledge on its way");

    // Reset the fabric with a second write pending
    start = quads_accepted;
    send_overflows(200, 2);
    wait_accepted(start + 40, "overflows before the second fabric reset");
    clear_then_fabric_reset(2, 1, 1'b0, "second write pending");
    wait_overflows("overflows across the second fabric reset");
    check_registers("after hresetn with a write pending");

    // Cut a request in the cycle after its write and write again in the first cycle after the release
    start = quads_accepted;
    send_overflows(200, 2);
    wait_accepted(start + 40, "overflows before the third fabric reset");
    clear_then_fabric_reset(1, 0, 1'b1, "write in the first cycle after the release");
    wait_overflows("overflows across the third fabric reset");
    check_registers("after a write in the first cycle after hresetn");

    // Reset the fabric in the cycle after a write, with no overflow in flight
    clear_then_fabric_reset(1, 0, 1'b0, "reset in the cycle after the write");
    check_registers("after hresetn in the cycle after a write");

    // Count later overflows, then clear once more
    send_overflows(6, 40);
    wait_overflows("overflows after the fabric resets");
    check_registers("six overflows after the fabric resets");
    clear_and_read(1, 0, 8);
    check_registers("clear after the fabric resets");
    stimulus.close();
    wait_idle("tile for the fabric resets");
    check_registers("after the fabric reset clear tile");
  endtask

  // Reset the core alone in mid-clear, with reads in the first hclk cycle after each reset and overflows after it
  task automatic test_clear_core_reset();
    int start;
    note("phase: grst_n alone in mid-clear");
    open_overflow_tile("tile for the core resets");
    send_overflows(20, 2);
    wait_overflows("overflows before the core resets");
    check_registers("before the core resets");

    // Reset the core in the cycle after a write, before the clear can land
    clear_then_core_reset(0, 1'b0, "request on its way");
    wait_power_state(POWER_ON, "after grst_n with the request on its way");
    check_registers("after grst_n with the request on its way");

    // Reset the core three cycles after a write, with the acknowledge on its way, and write during the reset
    clear_then_core_reset(2, 1'b1, "acknowledge on its way");
    wait_power_state(POWER_ON, "after grst_n with the acknowledge on its way");
    check_registers("after grst_n with the acknowledge on its way");

    // Count later overflows, clear in mid-stream and clear with nothing in flight
    open_overflow_tile("tile after the core resets");
    send_overflows(6, 40);
    wait_overflows("overflows after the core resets");
    check_registers("six overflows after the core resets");
    start = quads_accepted;
    send_overflows(160, 2);
    wait_accepted(start + 40, "overflows before the clear");
    clear_and_read(1, 0, 16);
    wait_overflows("overflows across the clear");
    check_registers("clear in mid-stream after the core resets");
    clear_and_read(1, 0, 8);
    check_registers("quiet clear after the core resets");
    stimulus.close();
    wait_idle("tile after the core resets");
    check_registers("after the core reset clear tile");
  endtask

  // Acceptance to write

  localparam int LATENCY_LIMIT = 8;
  localparam int LABEL_ISOLATED = 20;
  localparam int LABEL_SPACING = 21;
  localparam int LABEL_FLUSH = 25;

  function automatic string latency_case_name(int label);
    if (label == LABEL_ISOLATED)
      return "isolated";
    if (label == LABEL_FLUSH)
      return "flush";
    return $sformatf("spacing_%0d", label - LABEL_SPACING + 1);
  endfunction

  // Two colors a pixel at most, so that no quad needs an extension slot
  function automatic bit [127:0] two_colors();
    bit [127:0] colors;
    for (int p = 0; p < 4; p++)
      colors[32 * p +: 32] = stimulus.palette[$urandom_range(1)];
    return colors;
  endfunction

  function automatic bit [15:0] pixel_coverage(bit [3:0] pixels);
    bit [15:0] coverage;
    for (int p = 0; p < 4; p++)
      coverage[4 * p +: 4] = pixels[p] ? 4'($urandom_range(15, 1)) : 4'h0;
    return coverage;
  endfunction

  task automatic wait_quads_written(string what);
    longint start;
    start = gclk_cycle;
    while (pending.size() > 0 || offering || stimulus.requests.size() > 0 || sender_active || writes < touching_quads) begin
      @(posedge gclk);
      if (gclk_cycle - start > 4000)
        abort($sformatf("%s: %0d of %0d quads written after 4000 cycles", what, writes, touching_quads));
    end
  endtask

  // Count gclk edges between two times
  function automatic longint edges_between(realtime from, realtime to);
    return longint'($floor((to - from) / gclk_period + 0.5));
  endfunction

  // Measure each quad from acceptance to its bank write and judge it
  // A quad is contended when another request may hold the bank slot or extension slot
  // that it needs:
  //   - the quad ahead of it is due later than six cycles after this quad's acceptance,
  //     so the lanes' read slot and write slot are still taken (a quad without contention
  //     is due eight cycles after acceptance, any other at its measured write),
  //   - one of its pixels holds or gains a third color, so it may need an extension slot,
  //   - the flush of the tile before has not yet sent the last quad of its row, or the
  //     flush reads a bank that the quad must read, two or three cycles after acceptance.
  // The phase of the read and write slots at acceptance is no contention.
  task automatic judge_latency();
    int labels[6];
    int total[int];
    int free[int];
    int over[int];
    int worst[int];
    int worst_contended[int];
    int phase_count[2];
    int phase_worst[2];
    int write_access[int];
    longint write_edge[int];
    bit [3:0] merge_read[int];
    int next_access;
    int latency;
    int worst_all;
    longint due_ahead;
    bit contended;
    string failed;
    accepted_quad_t entry;

    // Pair each quad with the next bank write, which must be at its address
    next_access = 0;
    foreach (accepted_quads[k]) begin
      entry = accepted_quads[k];
      if (entry.touch == 4'h0)
        continue;
      while (next_access < accesses.size() && accesses[next_access].write == 4'h0)
        next_access++;
      if (next_access >= accesses.size()) begin
        fail($sformatf("quad %0d accepted at edge %0d has no bank write", entry.quad, entry.accepted));
        return;
      end
      if (accesses[next_access].write != entry.touch) begin
        fail($sformatf("quad %0d accepted at edge %0d writes banks %b, expected %b",
                       entry.quad, entry.accepted, accesses[next_access].write, entry.touch));
        return;
      end
      for (int b = 0; b < 4; b++)
        if (accesses[next_access].write[b] && accesses[next_access].address[b] != entry.quad) begin
          fail($sformatf("bank %0d writes address %0d where quad %0d accepted at edge %0d is due",
                         b, accesses[next_access].address[b], entry.quad, entry.accepted));
          return;
        end
      write_access[k] = next_access;
      write_edge[k] = entry.accepted + edges_between(entry.at, accesses[next_access].at);

      // Mark its own read, five cycles before the write, so that only flush reads remain
      for (int a = next_access - 1; a >= 0 && edges_between(accesses[a].at, accesses[next_access].at) <= 5; a--)
        if (edges_between(accesses[a].at, accesses[next_access].at) == 5) begin
          if (!merge_read.exists(a))
            merge_read[a] = 4'h0;
          for (int b = 0; b < 4; b++)
            if (entry.reads[b] && accesses[a].read[b] && accesses[a].address[b] == entry.quad)
              merge_read[a][b] = 1'b1;
        end
      next_access++;
    end

    labels = '{LABEL_ISOLATED, LABEL_SPACING, LABEL_SPACING + 1, LABEL_SPACING + 2, LABEL_SPACING + 3, LABEL_FLUSH};
    foreach (labels[i]) begin
      total[labels[i]] = 0;
      free[labels[i]] = 0;
      over[labels[i]] = 0;
      worst[labels[i]] = 0;
      worst_contended[labels[i]] = 0;
    end
    phase_count = '{0, 0};
    phase_worst = '{0, 0};
    worst_all = 0;
    due_ahead = -100;

    // Judge the quads in acceptance order
    foreach (accepted_quads[k]) begin
      entry = accepted_quads[k];
      if (entry.touch == 4'h0)
        continue;
      latency = int'(write_edge[k] - entry.accepted);
      contended = entry.extension || !entry.row_clear || due_ahead > entry.accepted + longint'(LATENCY_LIMIT - 2);
      for (int a = write_access[k] - 1; a >= 0 && accesses[a].at >= entry.at; a--) begin
        longint read_edge;
        bit [3:0] flush_read;
        read_edge = entry.accepted + edges_between(entry.at, accesses[a].at);
        flush_read = accesses[a].read & ~(merge_read.exists(a) ? merge_read[a] : 4'h0);
        if ((read_edge == entry.accepted + 2 || read_edge == entry.accepted + 3) && (flush_read & entry.reads) != 4'h0)
          contended = 1'b1;
      end

      // Hand the quad behind the write slot this one took, or the one it was due in
      due_ahead = write_edge[k];
      if (!contended && latency > LATENCY_LIMIT)
        due_ahead = entry.accepted + LATENCY_LIMIT;
      if (!contended && latency > worst_all)
        worst_all = latency;

      // Count it in its case
      if (!total.exists(entry.label))
        continue;
      total[entry.label]++;
      if (contended) begin
        if (latency > worst_contended[entry.label])
          worst_contended[entry.label] = latency;
        continue;
      end
      free[entry.label]++;
      if (latency > worst[entry.label])
        worst[entry.label] = latency;
      if (latency > LATENCY_LIMIT) begin
        over[entry.label]++;
        if (over[entry.label] <= 2)
          note($sformatf("%s: quad %0d accepted at edge %0d written at edge %0d, %0d cycles without contention",
                         latency_case_name(entry.label), entry.quad, entry.accepted, write_edge[k], latency));
      end
      if (entry.label == LABEL_ISOLATED) begin
        phase_count[latency % 2]++;
        if (latency > phase_worst[latency % 2])
          phase_worst[latency % 2] = latency;
      end
    end

    // Report every case, then judge them together
    note($sformatf("isolated quads: %0d at an even distance from their write slot (worst %0d), %0d at an odd one (worst %0d)",
                   phase_count[0], phase_worst[0], phase_count[1], phase_worst[1]));
    if (phase_count[0] == 0 || phase_count[1] == 0)
      note("the isolated quads met only one phase of the read and write slots");
    foreach (labels[i])
      note($sformatf("%s: %0d quads, %0d without contention (worst %0d, %0d above %0d), worst contended %0d",
                     latency_case_name(labels[i]), total[labels[i]], free[labels[i]], worst[labels[i]],
                     over[labels[i]], LATENCY_LIMIT, worst_contended[labels[i]]));
    foreach (labels[i])
      $display("FIGURE accept_to_write_%s %0d", latency_case_name(labels[i]), worst[labels[i]]);
    $display("FIGURE accept_to_write %0d", worst_all);
    failed = "";
    foreach (labels[i]) begin
      if (free[labels[i]] == 0)
        failed = {failed, $sformatf(" %s measured no quad without contention,", latency_case_name(labels[i]))};
      else if (over[labels[i]] > 0)
        failed = {failed, $sformatf(" %s %0d of %0d (worst %0d),", latency_case_name(labels[i]), over[labels[i]],
                                    free[labels[i]], worst[labels[i]])};
    end
    if (failed != "")
      fail($sformatf("quads without contention took more than %0d cycles from acceptance to write:%s",
                     LATENCY_LIMIT, failed.substr(0, failed.len() - 2)));
  endtask

  task automatic test_latency();
    tile_set_t set;
    tile_set_t flushed;
    int flushed_tile;
    int flush_overlap;
    if (!attached)
      abort("no bank probe is bound into the design, so the writes cannot be timed (build with tests/latency/bank_probe.sv)");
    power_up();
    latency_trace = 1'b1;
    recording = 1'b1;

    // Space single quads 7 to 12 cycles apart, so that each arrives as the one before is
    // written and the merge clock still runs, where the parity of the gap sets the slot
    // phase. Then space them 16 to 46 cycles apart, where the merge clock has stopped.
    note("phase: isolated quads");
    set = stimulus.make_set(1'b1, 1'b0, $urandom, stimulus.palette[0]);
    apply_set(set);
    stimulus.open(set);
    for (int n = 0; n < 24; n++) begin
      offer_spacing = n < 18 ? 7 + n % 6 : 6 * n - 92;
      stimulus.quad(8'(11 * n), two_colors(), pixel_coverage(4'($urandom_range(15, 1))), LABEL_ISOLATED);
      wait_accepted(quads_accepted + 1, "isolated quad");
    end
    wait_quads_written("isolated quads");

    // Offer streams at a fixed spacing on a window of eight addresses, so that quads meet on one pixel
    for (int spacing = 1; spacing <= 4; spacing++) begin
      note($sformatf("phase: stream at a spacing of %0d cycles", spacing));
      offer_spacing = spacing;
      for (int n = 0; n < 40; n++)
        stimulus.quad(8'(40 * spacing + $urandom_range(7)), two_colors(), pixel_coverage(4'($urandom_range(15, 1))),
                      LABEL_SPACING + spacing - 1);
      wait_quads_written($sformatf("stream at spacing %0d", spacing));
      offer_spacing = 0;
      repeat (20) @(posedge gclk);
    end
    stimulus.close();

    // Flush a compressed tile written on pixels 0 and 1, three beats a quad
    note("phase: quads while a tile flushes");
    flushed = stimulus.make_set(1'b1, 1'b1, $urandom, stimulus.palette[0]);
    apply_set(flushed);
    stimulus.open(flushed);
    for (int q = 0; q < QUADS; q++)
      stimulus.quad(8'(q), two_colors(), pixel_coverage(4'b0011));
    wait_sent();
    flushed_tile = model.tile_number;
    set = stimulus.make_set(1'b1, 1'b0, $urandom, stimulus.palette[0]);
    apply_backlog.push_back(set);
    stimulus.close();
    wait_applied();

    // Follow the flush row by row: pixels 2 and 3 twice, which reads banks that the flush
    // leaves alone, then pixels 0 and 1 on fresh and on written addresses.
    stimulus.open(set);
    offer_spacing = 2;
    fork
      begin
        int start_count;
        start_count = quads_accepted;
        while (tile_complete < flushed_tile)
          @(posedge gclk);
        flush_overlap = quads_accepted - start_count;
      end
    join_none
    for (int row = 0; row < 16; row++) begin
      while (tile_complete < flushed_tile && !(beat_tile == flushed_tile && beat_quad >= 16 * row + 15))
        @(posedge gclk);
      for (int c = 0; c < 4; c++)
        stimulus.quad(8'(16 * row + c), two_colors(), pixel_coverage(4'b1100), LABEL_FLUSH);
      for (int c = 0; c < 4; c++)
        stimulus.quad(8'(16 * row + c), two_colors(), pixel_coverage(4'b1100), LABEL_FLUSH);
      for (int c = 4; c < 8; c++)
        stimulus.quad(8'(16 * row + c), two_colors(), pixel_coverage(4'b0011), LABEL_FLUSH);
      for (int c = 4; c < 6; c++)
        stimulus.quad(8'(16 * row + c), two_colors(), pixel_coverage(4'b0011), LABEL_FLUSH);
    end
    wait_quads_written("quads behind the flush");
    note($sformatf("%0d of the quads behind the flush were accepted while it ran", flush_overlap));
    offer_spacing = 0;
    stimulus.close();
    wait_idle("latency tiles");
    latency_trace = 1'b0;
    recording = 1'b0;
    note($sformatf("%0d quads accepted, %0d bank accesses traced", accepted_quads.size(), accesses.size()));
    judge_latency();
    check_registers("after the latency tiles");
  endtask

  // Domain clock gating

  // Count the domain clock edges over a number of gclk cycles
  task automatic count_domain_edges(int cycles, output longint counted);
    longint start;
    start = tbu_domain_clock_pkg::edges;
    repeat (cycles) @(posedge gclk);
    counted = tbu_domain_clock_pkg::edges - start;
  endtask

  task automatic test_domain_clock();
    tile_set_t set;
    longint counted;
    bit [31:0] status;
    if (!tbu_domain_clock_pkg::attached)
      abort("no domain clock probe is bound into the design (build with tests/domain_clock/domain_clock_probe.sv)");
    power_up();

    // Merge and flush an MSAA tile, then stay idle in ON
    note("phase: ON and idle after an MSAA tile");
    set = stimulus.random_set(1'b1, 1'b1);
    apply_set(set);
    stimulus.open(set);
    stimulus.random_quads(48, 64, 4, 10, 10);
    stimulus.close();
    wait_idle("MSAA tile");
    repeat (50) @(posedge gclk);
    count_domain_edges(400, counted);
    $display("FIGURE domain_clock_edges_on_idle %0d", counted);
    if (counted != 0)
      fail($sformatf("the domain clock ran %0d edges in 400 gclk cycles of ON with nothing to do", counted));

    // Queue an MSAA set without quads, which keeps the gate closed in ON
    note("phase: ON with an MSAA set queued");
    set = stimulus.random_set(1'b1, 1'b0);
    apply_set(set);
    count_domain_edges(200, counted);
    $display("FIGURE domain_clock_edges_on_queued %0d", counted);
    if (counted != 0)
      fail($sformatf("the domain clock ran %0d edges in 200 gclk cycles of ON with only a set queued", counted));

    // Clear REQUEST, so that the queued set holds the domain in DOWN with the gate open
    note("phase: DOWN held by the queued set");
    ahb_write(REG_POWER, 32'h0);
    settle_wait();
    ahb_read(REG_STATUS, status);
    if (status[2:0] != POWER_DOWN)
      fail($sformatf("STATUS reads 0x%08h with an MSAA set queued and REQUEST clear, expected DOWN", status));
    count_domain_edges(200, counted);
    $display("FIGURE domain_clock_edges_down %0d", counted);
    if (counted < 199)
      fail($sformatf("the domain clock ran %0d edges in 200 gclk cycles of DOWN, expected one every cycle", counted));

    // Return to ON and merge the waiting tile
    note("phase: MSAA tile after DOWN");
    ahb_write(REG_POWER, 32'h1);
    stimulus.open(set);
    stimulus.random_quads(48, 64, 4, 10, 10);
    stimulus.close();
    wait_idle("MSAA tile after DOWN");
    check_registers("after DOWN and back");
    power_down();
  endtask

  task automatic test_peak();
    tile_set_t set;
    bit [127:0] colors;
    realtime start;
    power_up();
    start = $realtime;

    // Overdraw three colors a pixel
    note("phase: sustained quads with concurrent flushes");
    for (int t = 0; t < 3; t++) begin
      set = stimulus.random_set(1'b1, t == 1);
      apply_backlog.push_back(set);
      stimulus.open(set);
      for (int pass = 0; pass < 2; pass++)
        for (int q = 0; q < QUADS; q++) begin
          for (int p = 0; p < 4; p++)
            colors[32 * p +: 32] = stimulus.pixel_color(q, p, $urandom_range(2));
          stimulus.quad(8'(q), colors, stimulus.random_coverage(0, 5));
        end
      stimulus.close();
    end
    wait_idle("peak tiles");
    $display("FIGURE peak_start_ns %0.1f", start);
    $display("FIGURE peak_end_ns %0.1f", $realtime);
    note($sformatf("%0d pixels took an entry, %0d pixels guarded", model.extension_allocations, model.guarded_pixels));
    wait_applied();
    check_registers("after peak tiles");
  endtask

  // Main sequence

  // Return the bench and the model to their state at time zero, apart from the clocks and the error count
  task automatic clear_bench_state();
    core_checks = 1'b0;
    fabric_checks = 1'b0;
    power_checks = 1'b0;
    power_hold_expected = 1'b0;
    awaiting_good_low = 1'b0;
    sender_active = 1'b0;
    sender_epoch = 0;
    pending.delete();
    offered = '0;
    offering = 1'b0;
    gap_percent = 0;
    transfers_accepted = 0;
    quads_accepted = 0;
    quads_sent = 0;
    progress = 0;
    release_edges = 0;
    tag_first.delete();
    tag_last.delete();
    tag_count.delete();
    ready_percent = 100;
    ready_low = 1'b0;
    ready_shuffle = 1'b0;
    beats_blocked = 1'b0;
    beats_checked = 0;
    beats_discarded = 0;
    tiles_written = 0;
    stall_cycles = 0;
    first_beat_cycle = 0;
    last_flush_first = 0;
    last_flush_last = 0;
    beat_tile = 0;
    beat_quad = 0;
    tile_complete = 0;
    ready_stop_tile = 0;
    ready_stop_index = 0;
    lost_bypassed.delete();
    offer_spacing = 0;
    last_accept_cycle = 0;
    latency_trace = 1'b0;
    accepted_quads.delete();
    touching_quads = 0;
    ahb_ops.delete();
    ahb_read_data.delete();
    ahb_lock = 1'b0;
    ahb_go = 1'b0;
    release_fabric_reset = 1'b0;
    assert_fabric_reset = 1'b0;
    release_core_at_go = 1'b0;
    window_reads = 0;
    count_reads = 0;
    apply_backlog.delete();
    apply_worker_busy = 1'b0;
    beat_watch = 1'b0;
    request_checks = 1'b0;
    status_polling = 1'b0;

    // Rest the inputs
    frag_valid = 1'b0;
    frag_quad = 8'h0;
    frag_color = '0;
    frag_coverage = 16'h0;
    frag_tile_end = 1'b0;
    out_ready = 1'b1;
    hready = 1'b1;
    ahb_idle();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;
    pmic_rise_ps = 40000;
    pmic_fall_ps = 40000;
    pmic_dropout = 1'b0;
    pmic_force_good = 1'b0;
    pmic_handshake = 1'b0;

    model = new();
    stimulus = new();
  endtask

  function automatic longint watchdog_for(string name);
    case (name)
      "power": return 60000;
      "power_request", "power_request_off", "power_request_reset", "power_request_rail": return 40000;
      "overflow": return 200000;
      "backpressure": return 30000;
      default: return 20000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "merge": test_merge();
      "same_pixel": test_same_pixel();
      "forward_colors": test_forward_colors();
      "overflow": test_overflow();
      "concurrent_flush": test_concurrent_flush();
      "backpressure": test_backpressure();
      "modes": test_modes();
      "power": test_power();
      "power_request": test_power_request(1'b1, 1'b1, 1'b1);
      "power_request_off": test_power_request(1'b1, 1'b0, 1'b0);
      "power_request_reset": test_power_request(1'b0, 1'b1, 1'b0);
      "power_request_rail": test_power_request(1'b0, 1'b0, 1'b1);
      "kept_request": test_kept_request();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "registers": test_registers();
      "workload": test_workload();
      "peak": test_peak();
      "latency": test_latency();
      "domain_clock": test_domain_clock();
      default: abort($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // Check that every beat came and was judged
  task automatic check_totals();
    repeat (100) @(posedge gclk);
    if (model.expected.size() != 0)
      fail($sformatf("%0d beats never came", model.expected.size()));
    if (beats_checked + beats_discarded != model.beats_generated)
      fail($sformatf("%0d beats checked and %0d discarded, %0d generated", beats_checked, beats_discarded, model.beats_generated));
    if (model.ambiguous_merges != 0)
      fail($sformatf("%0d merges needed an entry whose outcome is free", model.ambiguous_merges));
    note($sformatf("%0d quads and %0d transfers accepted, %0d beats checked in %0d tiles, %0d gclk cycles",
                   quads_accepted, transfers_accepted, beats_checked, tiles_written, gclk_cycle));
    if (beats_checked == 0)
      fail("no beat was checked");
  endtask

  // Restart the block for a second test in the same run
  // Both resets together clear the power request, as at power-on. The supply model gets
  // its default delays back, and good must fall before the resets are released.
  task automatic restart_run(string name);
    realtime start;
    wait_applied();
    @(posedge gclk);
    #0.2;
    core_checks = 1'b0;
    fabric_checks = 1'b0;
    power_checks = 1'b0;
    grst_n = 1'b0;
    hresetn = 1'b0;
    clear_bench_state();
    test_name = name;
    watchdog_ns = watchdog_for(name);
    watchdog_end = $realtime + watchdog_ns;
    note("both resets asserted for the next test");

    // Wait for the supply to settle off
    start = $realtime;
    while (msaa_power_request !== 1'b0 || msaa_power_good !== 1'b0) begin
      @(posedge hclk);
      if ($realtime - start > 1000)
        abort($sformatf("msaa_power_request %b and msaa_power_good %b 1 us into both resets", msaa_power_request,
                        msaa_power_good));
    end
    start_run();
  endtask

  initial begin
    // Clear the clocks, the resets and the error count
    gclk = 1'b0;
    hclk = 1'b0;
    grst_n = 1'b0;
    hresetn = 1'b0;
    gclk_cycle = 0;
    errors = 0;
    clear_bench_state();

    // Read options
    gclk_period = 0.909;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    void'($value$plusargs("period_ns=%f", gclk_period));
    gclk_high = $floor(gclk_period * 500.0) / 1000.0;
    watchdog_ns = watchdog_for(test_name);
    watchdog_end = watchdog_ns;
    $display("[%s] gclk %0.3f ns, hclk 2.500 ns", test_name, gclk_period);

    fork
      run_gclk();
      run_hclk();
      run_watchdog();
      run_fragment_port();
      run_sender();
      run_writeout_monitor();
      run_fabric_monitor();
      run_power_monitor();
      run_ahb_master();
      run_apply_worker();
      run_clear_monitor();
    join_none

    start_run();
    run_test(test_name);
    check_totals();

    // Run the second test only after the first has passed
    if (then_name != "") begin
      if (errors == 0) begin
        restart_run(then_name);
        run_test(then_name);
        check_totals();
      end else begin
        note($sformatf("%s not run, since this test failed", then_name));
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
