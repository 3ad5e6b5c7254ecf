// Overflow clear window testbench

module clear_window_tb;

  localparam bit [11:0] REG_CONTROL = 12'h000;
  localparam bit [11:0] REG_MODE = 12'h004;
  localparam bit [11:0] REG_BASE = 12'h008;
  localparam bit [11:0] REG_CLEAR = 12'h00C;
  localparam bit [11:0] REG_POWER = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_OVERFLOW_COUNT = 12'h018;
  localparam bit [2:0] POWER_ON = 3'd2;

  // Read every cycle for 40 cycles after each clear
  localparam int BURST_READS = 40;

  // Check the shortest window that the handshake allows
  // The request is set at the end of the write's data phase, the core clears at the third gclk edge after it, and the acknowledge is seen two hclk edges after the clear. With two refill cycles, the four reads after the write read zero whatever the phase of the clocks.
  localparam int ZERO_READS = 4;

  // Overflow quads still queued when a busy clear is written
  localparam int STREAM_QUADS = 300;

  // Quads accepted this long before the write may still be in the pipeline
  localparam real IN_FLIGHT_NS = 30 * 0.909;

  // Quads accepted this long after the write are counted after the clear
  localparam real CLEAR_REACHED_NS = 30.0;

  // Count that grst_n clears, whose Gray code has 15 bits set
  localparam bit [15:0] RESET_COUNT = 16'h5555;

  // Read every cycle for 60 cycles around grst_n
  localparam int RESET_READS = 60;

  // Reads that end at or before the second hclk edge after grst_n falls may still show the count
  localparam int RESET_COUNT_EDGES = 2;

  // Clocks and resets
  logic gclk;
  logic hclk;
  logic grst_n;
  logic hresetn;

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
      .rise_delay_ps(32'd2000),
      .fall_delay_ps(32'd2000),
      .dropout(1'b0),
      .force_good(1'b0),
      .good(msaa_power_good)
  );

  typedef struct {
    bit [7:0] address;
    bit [127:0] color;
    bit [15:0] coverage;
    bit overflows;
  } quad_t;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
  } bus_op_t;

  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    longint cycle;
    realtime at;
  } bus_read_t;

  typedef struct {
    bit [15:0] target;
    bit busy;
    int pattern;
  } clear_plan_t;

  int unsigned seed;
  int unsigned random_state;
  int errors;
  real hclk_offset;

  // Run figures
  int clears_done;
  int reads_checked;
  int reads_zero;
  int overflow_quads;
  int clears_wrong;

  // Draw from the bench's own generator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR seed %0d %0.3f ns: %s", seed, $realtime, message);
  endfunction

  function automatic void abort(string message);
    fail(message);
    $display("CLEAR WINDOW FAIL seed %0d", seed);
    $finish;
  endfunction

  function automatic bit [15:0] to_gray(bit [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // Clocks

  // Run gclk at 909 ps from time zero
  initial begin
    gclk = 1'b0;
    forever begin
      #0.455;
      gclk = 1'b1;
      #0.454;
      gclk = 1'b0;
    end
  end

  // Start hclk at a phase taken from the seed
  initial begin
    hclk = 1'b0;

    // Wait a step, so that the main sequence has drawn the phase
    #0.001;
    #(hclk_offset);
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  // Fragment port

  quad_t quad_queue[$];
  quad_t offered;
  bit offering;
  int quads_accepted;
  realtime overflow_accept_times[$];

  initial begin
    offering = 1'b0;
    quads_accepted = 0;
    forever begin
      @(posedge gclk);
      if (offering && frag_ready === 1'b1) begin
        offering = 1'b0;
        quads_accepted++;
        if (offered.overflows)
          overflow_accept_times.push_back($realtime);
      end
      #0.1;
      if (!offering && quad_queue.size() > 0) begin
        offered = quad_queue.pop_front();
        offering = 1'b1;
      end
      frag_valid = offering;
      frag_quad = offering ? offered.address : 8'h0;
      frag_color = offering ? offered.color : '0;
      frag_coverage = offering ? offered.coverage : 16'h0;
    end
  end

  function automatic void send_quad(bit [7:0] address, bit [31:0] color, bit [3:0] mask, bit overflows);
    quad_t quad;
    quad.address = address;
    quad.coverage = {4{mask}};
    quad.overflows = overflows;
    for (int p = 0; p < 4; p++)
      quad.color[32 * p +: 32] = color ^ {8'(p), 24'h0};
    quad_queue.push_back(quad);
  endfunction

  // Wait until every queued quad has been taken and merged
  task automatic wait_sent(string what);
    realtime start;
    start = $realtime;
    while (quad_queue.size() > 0 || offering) begin
      @(posedge gclk);
      if ($realtime - start > 200000.0)
        abort($sformatf("%s: %0d quads still waiting after 200 us", what, quad_queue.size()));
    end
    repeat (40) @(posedge gclk);
  endtask

  // Count the overflow quads accepted in a time span
  function automatic int overflows_between(realtime start_time, realtime end_time);
    int count;
    count = 0;
    for (int index = overflow_accept_times.size() - 1; index >= 0; index--) begin
      if (overflow_accept_times[index] < start_time)
        break;
      if (overflow_accept_times[index] <= end_time)
        count++;
    end
    return count;
  endfunction

  // AHB-Lite master

  bus_op_t bus_queue[$];
  bus_read_t bus_reads[$];
  bus_op_t address_op;
  bus_op_t data_op;
  bit address_valid;
  bit data_valid;
  longint hclk_cycle;
  int bus_pushed;
  int bus_done;
  realtime write_time;
  longint write_cycle;

  // Issue one transfer a cycle, with no wait state
  initial begin
    bus_read_t read_result;
    address_valid = 1'b0;
    data_valid = 1'b0;
    hclk_cycle = 0;
    bus_pushed = 0;
    bus_done = 0;
    forever begin
      @(posedge hclk);
      hclk_cycle++;

      // Close the data phase that ends at this edge
      if (data_valid) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("transfer to 0x%03h got hreadyout %b hresp %b", data_op.address, hreadyout, hresp));
        if (data_op.write) begin
          write_time = $realtime;
          write_cycle = hclk_cycle;
        end else begin
          read_result.address = data_op.address;
          read_result.data = hrdata;
          read_result.cycle = hclk_cycle;
          read_result.at = $realtime;
          bus_reads.push_back(read_result);
        end
        bus_done++;
      end
      data_op = address_op;
      data_valid = address_valid;

      // Drive the write data and the next address phase
      #0.2;
      hwdata = (data_valid && data_op.write) ? data_op.data : next_random();
      address_valid = bus_queue.size() > 0;
      if (address_valid) begin
        address_op = bus_queue.pop_front();
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = address_op.write;
        haddr = address_op.address;
      end else begin
        hsel = next_random() % 2 == 0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = 12'(next_random());
      end
    end
  end

  function automatic void bus_push(bit write, bit [11:0] address, bit [31:0] data);
    bus_queue.push_back('{write, address, data});
    bus_pushed++;
  endfunction

  task automatic bus_wait();
    while (bus_done != bus_pushed)
      @(posedge hclk);
  endtask

  task automatic bus_write(bit [11:0] address, bit [31:0] data);
    bus_push(1'b1, address, data);
    bus_wait();
  endtask

  task automatic bus_read(bit [11:0] address, output bit [31:0] data);
    bus_reads.delete();
    bus_push(1'b0, address, 32'h0);
    bus_wait();
    data = bus_reads[0].data;
  endtask

  // Poll a register until it holds a value
  task automatic wait_register(bit [11:0] address, bit [31:0] mask, bit [31:0] want, string what);
    bit [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      bus_read(address, data);
      if ((data & mask) == want)
        break;
      if ($realtime - start > 10000.0)
        abort($sformatf("%s: register 0x%03h reads 0x%08h after 10 us", what, address, data));
      repeat (4) @(posedge hclk);
    end
  endtask

  // Count building

  // Overflow quads on addresses 64 to 255
  int overflow_index;

  // Alternate two colors by pass, so that every quad brings each pixel a third color
  function automatic void send_overflows(int count);
    int slot;
    int pass;
    for (int n = 0; n < count; n++) begin
      slot = overflow_index % 192;
      pass = overflow_index / 192;
      send_quad(8'(64 + slot), pass % 2 == 0 ? 32'h5A00_0C01 : 32'hA500_0C02, 4'b0100, 1'b1);
      overflow_index++;
    end
    overflow_quads += count;
  endfunction

  // Take every extension entry, then give the overflow pixels two colors
  task automatic fill_entries();
    bit [31:0] data;
    for (int q = 0; q < 64; q++)
      send_quad(8'(q), 32'h0011_2200 | q, 4'b0011, 1'b0);
    for (int q = 0; q < 64; q++)
      send_quad(8'(q), 32'h0033_4400 | q, 4'b0100, 1'b0);
    for (int q = 64; q < 256; q++)
      send_quad(8'(q), 32'h0055_6600 | q, 4'b0011, 1'b0);
    wait_sent("entry fill");
    repeat (8) @(posedge hclk);
    bus_read(REG_OVERFLOW_COUNT, data);
    if (data != 0)
      abort($sformatf("OVERFLOW_COUNT reads 0x%08h after the entry fill, expected 0", data));
    $display("seed %0d: 256 extension entries taken, 192 quads set up to overflow", seed);
  endtask

  // Build a count and read it back exactly
  task automatic build_count(bit [15:0] present, bit [15:0] target);
    bit [31:0] data;
    send_overflows(int'(target) - int'(present));
    wait_sent("count build");
    repeat (8) @(posedge hclk);
    bus_read(REG_OVERFLOW_COUNT, data);
    if (data != {16'h0, target})
      abort($sformatf("OVERFLOW_COUNT reads 0x%08h after %0d overflow quads, expected 0x%04h",
                      data, int'(target) - int'(present), target));
  endtask

  // Clear and check

  function automatic string pattern_name(int pattern);
    case (pattern)
      0: return "OVERFLOW_COUNT";
      1: return "STATUS";
      default: return "OVERFLOW_COUNT and STATUS in turn";
    endcase
  endfunction

  // Name what a wrong read shows
  function automatic string read_note(bit [15:0] value, bit [15:0] count_before);
    if (value == count_before)
      return ", the count before the clear";
    if (value != 0 && (to_gray(value) & ~to_gray(count_before)) == 16'h0)
      return $sformatf(", Gray 0x%04h, a mix of Gray 0x%04h and zero", to_gray(value), to_gray(count_before));
    return "";
  endfunction

  // Write OVERFLOW_COUNT, read every cycle after it, and check each read
  task automatic clear_and_check(clear_plan_t plan, bit [15:0] count_before, output bit [15:0] count_after);
    bit [31:0] write_value;
    bit [31:0] data;
    bit [15:0] level;
    bit [15:0] value;
    int bound;
    int read_number;
    int first_nonzero;
    int floor_count;
    int zero_count;
    int wrong_reads;
    string register_name;
    string where;
    string kind;
    string estimate;
    string note;
    string first_note;

    // Queue the write and the reads back to back
    write_value = next_random();
    bus_reads.delete();
    bus_push(1'b1, REG_OVERFLOW_COUNT, write_value);
    for (int n = 0; n < BURST_READS; n++) begin
      if (plan.pattern == 0 || (plan.pattern == 2 && n % 2 == 0))
        bus_push(1'b0, REG_OVERFLOW_COUNT, 32'h0);
      else
        bus_push(1'b0, REG_STATUS, 32'h0);
    end
    bus_wait();

    // Check each read against the bound and the reads before it
    level = 0;
    first_nonzero = 0;
    zero_count = 0;
    wrong_reads = 0;
    foreach (bus_reads[n]) begin
      read_number = int'(bus_reads[n].cycle - write_cycle);
      bound = overflows_between(write_time - IN_FLIGHT_NS, bus_reads[n].at);
      data = bus_reads[n].data;
      if (bus_reads[n].address == REG_OVERFLOW_COUNT) begin
        value = data[15:0];
        if (data[31:16] != 0)
          fail($sformatf("clear %0d read %0d: OVERFLOW_COUNT reads 0x%08h with upper bits set", clears_done, read_number, data));
      end else begin
        value = 16'(data[4]);
        if (data[2:0] != POWER_ON || data[5])
          fail($sformatf("clear %0d read %0d: STATUS reads 0x%08h, with power not ON or a fault", clears_done, read_number, data));
      end
      register_name = "OVERFLOW_COUNT";
      if (bus_reads[n].address == REG_STATUS)
        register_name = "STATUS";
      where = $sformatf("clear %0d read %0d at %0.3f ns: %s reads 0x%08h", clears_done, read_number, bus_reads[n].at,
                        register_name, data);
      note = "";
      if (bus_reads[n].address == REG_OVERFLOW_COUNT && int'(value) > bound)
        note = read_note(value, count_before);
      if (read_number <= ZERO_READS && value != 0) begin
        fail($sformatf("%s inside the window, expected 0%s", where, note));
        wrong_reads++;
      end else if (int'(value) > bound) begin
        fail($sformatf("%s, above the %0d overflow quads since the write%s", where, bound, note));
        wrong_reads++;
      end else if ((bus_reads[n].address == REG_OVERFLOW_COUNT && value < level) || (value == 0 && level != 0)) begin
        fail($sformatf("%s after a count of 0x%04h was seen", where, level));
        wrong_reads++;
      end else if (value > level) begin
        level = value;
      end
      if (value == 0)
        zero_count++;
      else if (first_nonzero == 0)
        first_nonzero = read_number;
      reads_checked++;
    end
    reads_zero += zero_count;
    if (wrong_reads != 0)
      clears_wrong++;

    // Let the stream end and check the settled count
    wait_sent("stream after the clear");
    repeat (8) @(posedge hclk);
    bus_read(REG_OVERFLOW_COUNT, data);
    bound = overflows_between(write_time - IN_FLIGHT_NS, $realtime);
    floor_count = overflows_between(write_time + CLEAR_REACHED_NS, $realtime);
    if (int'(data) > bound || int'(data) < floor_count)
      fail($sformatf("clear %0d: OVERFLOW_COUNT settles at 0x%08h, expected %0d to %0d", clears_done, data, floor_count, bound));
    count_after = data[15:0];

    // Report the clear
    kind = "quiet";
    estimate = "";
    if (plan.busy) begin
      kind = "busy";
      estimate = "about ";
    end
    first_note = "none above zero";
    if (first_nonzero != 0)
      first_note = $sformatf("first above zero at read %0d", first_nonzero);
    $display("seed %0d clear %0d: %s from %s0x%04h (Gray 0x%04h, %0d bits fall), write 0x%08h, %0d reads of %s, %0d zero, %0d wrong, %s, settles at %0d",
             seed, clears_done, kind, estimate, count_before, to_gray(count_before), $countones(to_gray(count_before)),
             write_value, BURST_READS, pattern_name(plan.pattern), zero_count, wrong_reads,
             first_note, count_after);
    clears_done++;
  endtask

  // Core reset under reads

  longint reset_fall_cycle;
  realtime reset_fall_time;

  // Assert grst_n after a number of reads and release it after some gclk cycles
  task automatic pulse_core_reset(int reads_first, int start_done, real phase_ns, int low_cycles);
    while (bus_done < start_done + reads_first)
      @(posedge hclk);
    #(phase_ns);
    grst_n = 1'b0;
    reset_fall_time = $realtime;
    reset_fall_cycle = hclk_cycle;
    repeat (low_cycles) @(posedge gclk);
    #0.3;
    grst_n = 1'b1;
  endtask

  // Read OVERFLOW_COUNT in every cycle while grst_n clears the count, and check each read
  task automatic reset_and_check(bit [15:0] count_before);
    bit [31:0] data;
    bit [15:0] value;
    int reads_first;
    int low_cycles;
    int start_done;
    int edge_number;
    int zero_count;
    int count_shown;
    int last_count_edge;
    int wrong_reads;
    real phase_ns;
    string where;

    // Draw the reset's place in the reads
    reads_first = 6 + int'(next_random() % 8);
    low_cycles = 8 + int'(next_random() % 16);
    phase_ns = 0.1 + real'(next_random() % 2300) / 1000.0;

    // Queue the reads and pulse grst_n beside them
    bus_reads.delete();
    start_done = bus_done;
    for (int n = 0; n < RESET_READS; n++)
      bus_push(1'b0, REG_OVERFLOW_COUNT, 32'h0);
    pulse_core_reset(reads_first, start_done, phase_ns, low_cycles);
    bus_wait();

    // Check each read against the count before the reset and zero
    zero_count = 0;
    count_shown = 0;
    last_count_edge = 0;
    wrong_reads = 0;
    foreach (bus_reads[n]) begin
      edge_number = int'(bus_reads[n].cycle - reset_fall_cycle);
      data = bus_reads[n].data;
      value = data[15:0];
      where = $sformatf("grst_n read %0d at %0.3f ns, hclk edge %0d after grst_n fell: OVERFLOW_COUNT reads 0x%08h",
                        n, bus_reads[n].at, edge_number, data);
      if (data[31:16] != 0 || (value != count_before && value != 0)) begin
        fail($sformatf("%s, expected 0x%04h or 0%s", where, count_before, read_note(value, count_before)));
        wrong_reads++;
      end else if (value != 0 && edge_number > RESET_COUNT_EDGES) begin
        fail($sformatf("%s, expected 0 after hclk edge %0d", where, RESET_COUNT_EDGES));
        wrong_reads++;
      end
      if (value == 0)
        zero_count++;
      else if (value == count_before) begin
        count_shown++;
        last_count_edge = edge_number;
      end
    end
    if (count_shown == 0)
      fail($sformatf("no read before grst_n returned the count 0x%04h", count_before));
    if (bus_reads.size() != RESET_READS || bus_reads[bus_reads.size() - 1].data != 0)
      fail("OVERFLOW_COUNT does not read zero at the end of the grst_n reads");

    $display("seed %0d reset: grst_n low from %0.3f ns for %0d gclk cycles, from 0x%04h (Gray 0x%04h, %0d bits fall), %0d reads, %0d of the count, last at edge %0d, %0d zero, %0d wrong",
             seed, reset_fall_time, low_cycles, count_before, to_gray(count_before), $countones(to_gray(count_before)),
             bus_reads.size(), count_shown, last_count_edge, zero_count, wrong_reads);
  endtask

  // Main sequence

  clear_plan_t plans[$];

  initial begin
    bit [15:0] count;
    bit [15:0] settled_count;
    int accepted_before;
    int clear_errors;

    // Read options
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h2545_F491 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 32'h8765_4321;
    hclk_offset = real'(next_random() % 2500) / 1000.0;
    errors = 0;
    clears_done = 0;
    reads_checked = 0;
    reads_zero = 0;
    overflow_quads = 0;
    clears_wrong = 0;
    overflow_index = 0;
    $display("seed %0d: gclk 0.909 ns, hclk 2.500 ns starting at %0.3f ns", seed, hclk_offset + 0.001);

    // Rest the inputs
    grst_n = 1'b0;
    hresetn = 1'b0;
    frag_valid = 1'b0;
    frag_quad = 8'h0;
    frag_color = '0;
    frag_coverage = 16'h0;
    frag_tile_end = 1'b0;
    out_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'h3;
    hwdata = 32'h0;
    hready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;

    // Release both resets
    repeat (8) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (4) @(posedge gclk);
    #0.3;
    grst_n = 1'b1;
    repeat (8) @(posedge gclk);

    // Power up and apply one resolved MSAA tile that stays open
    bus_write(REG_POWER, 32'h1);
    wait_register(REG_STATUS, 32'h7, {29'h0, POWER_ON}, "power-up");
    bus_write(REG_MODE, 32'h1);
    bus_write(REG_BASE, 32'h0010_0000);
    bus_write(REG_CLEAR, 32'h1020_3040);
    bus_write(REG_CONTROL, 32'h1);
    wait_register(REG_CONTROL, 32'h1, 32'h0, "apply");
    $display("seed %0d: power ON, MSAA tile applied", seed);
    fill_entries();

    // Clear large counts, two of them while overflows keep coming
    plans.push_back('{16'h5555, 1'b0, 0});
    plans.push_back('{16'h2AAA, 1'b0, 1});
    plans.push_back('{16'h1555, 1'b1, 2});
    plans.push_back('{16'h0AAA, 1'b0, 0});
    plans.push_back('{16'h02AA, 1'b0, 1});
    plans.push_back('{16'h0AAA, 1'b1, 2});
    foreach (plans[n])
      plans[n].pattern = int'((seed + n) % 3);
    count = 0;
    foreach (plans[n]) begin
      if (plans[n].busy) begin
        // Keep a stream going through the clear
        accepted_before = overflow_accept_times.size();
        send_overflows(int'(plans[n].target) - int'(count) + STREAM_QUADS);
        while (quad_queue.size() > STREAM_QUADS)
          @(posedge gclk);
        clear_and_check(plans[n], 16'(int'(count) + overflow_accept_times.size() - accepted_before), settled_count);
      end else begin
        build_count(count, plans[n].target);
        clear_and_check(plans[n], plans[n].target, settled_count);
      end
      count = settled_count;
    end
    clear_errors = errors;
    $display("seed %0d: clear cases %s", seed, clear_errors == 0 ? "PASS" : "FAIL");

    // Build the count again and clear it with grst_n
    build_count(count, RESET_COUNT);
    reset_and_check(RESET_COUNT);
    $display("seed %0d: grst_n case %s", seed, errors == clear_errors ? "PASS" : "FAIL");

    $display("seed %0d: %0d clears, %0d overflow quads, %0d reads checked, %0d of them zero, %0d clears with a wrong read, %0d errors, %0.1f us simulated",
             seed, clears_done, overflow_quads, reads_checked, reads_zero, clears_wrong, errors, $realtime / 1000.0);
    if (errors == 0)
      $display("CLEAR WINDOW PASS seed %0d", seed);
    else
      $display("CLEAR WINDOW FAIL seed %0d", seed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000.0;
    abort("watchdog expired after 2 ms");
  end

endmodule
