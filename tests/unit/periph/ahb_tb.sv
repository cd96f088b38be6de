// AHB slave and crossing: random transfers, decode errors and resets of either clock.
`timescale 1ps / 1ps

module ahb_tb;

  localparam int FAB_PERIOD = 2000;
  localparam int MAX_TRANSFERS = 20000;
  localparam int RANDOM_TRANSFERS = 4000;
  localparam int TIMEOUT_CYCLES = 200;

  // Edges of every region of the map, and misaligned addresses.
  localparam logic [15:0] DIRECTED [25] = '{
    16'h0000, 16'h0004, 16'h0008, 16'h000c, 16'h0010, 16'h0040, 16'h0044, 16'h0080, 16'h0090, 16'h0094,
    16'h1000, 16'h17fc, 16'h1800, 16'h2000, 16'h23fc, 16'h2400, 16'h3000, 16'h37fc, 16'h3800,
    16'h4000, 16'h6ffc, 16'h7000, 16'hfffc, 16'h0002, 16'h2001
  };

  logic        clk_fab = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_fab_n;
  logic        rst_core_n;
  logic        test_mode = 1'b0;
  logic        rst;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        fab_rst;
  logic        cross_start;
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_done;
  logic [31:0] cross_rdata;
  logic        cross_err;

  logic        host_req;
  logic        host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack = 1'b0;
  logic [31:0] host_rdata = '0;
  logic        host_err = 1'b0;

  // DESIGN
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ahb_slave u_slave (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .fab_rst       (fab_rst),
    .cross_start   (cross_start),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_done    (cross_done),
    .cross_rdata   (cross_rdata),
    .cross_err     (cross_err)
  );

  cdc_ahb u_cdc (
    .clk_fab     (clk_fab),
    .rst_fab_n   (rst_fab_n),
    .fab_rst     (fab_rst),
    .cross_start (cross_start),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_done  (cross_done),
    .cross_rdata (cross_rdata),
    .cross_err   (cross_err),
    .clk_core    (clk_core),
    .rst         (rst),
    .host_req    (host_req),
    .host_write  (host_write),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .host_err    (host_err)
  );

  // A single slave on the bus.
  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  // Random phase and a core period between 880 and 898 ps, so each seed
  // crosses at other points of the cycle.
  int core_half_low;
  int core_half_high;

  initial begin
    #(int'($urandom_range(0, FAB_PERIOD - 1)));
    forever begin
      #(FAB_PERIOD / 2) clk_fab = !clk_fab;
    end
  end

  initial begin
    core_half_low = 440 + int'($urandom_range(0, 9));
    core_half_high = 440 + int'($urandom_range(0, 9));
    #(int'($urandom_range(0, 899)));
    forever begin
      #core_half_low clk_core = 1'b1;
      #core_half_high clk_core = 1'b0;
    end
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // TRANSFERS
  logic        transfer_write [MAX_TRANSFERS];
  logic [15:0] transfer_addr [MAX_TRANSFERS];
  logic [2:0]  transfer_size [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic        transfer_rejected [MAX_TRANSFERS];
  int          transfer_executions [MAX_TRANSFERS];
  logic        transfer_acked [MAX_TRANSFERS];
  logic        transfer_core_err [MAX_TRANSFERS];
  logic [31:0] transfer_core_rdata [MAX_TRANSFERS];
  logic        transfer_finished [MAX_TRANSFERS];
  logic        transfer_response_err [MAX_TRANSFERS];
  logic        transfer_dropped [MAX_TRANSFERS];
  longint      transfer_accept_time [MAX_TRANSFERS];
  int          transfer_accept_cycle [MAX_TRANSFERS];
  int          transfer_core_wait [MAX_TRANSFERS];
  int          transfer_count = 0;

  // Address map as the interface note gives it.
  function automatic logic expect_reject(input logic write, input logic [15:0] address, input logic [2:0] size);
    logic mapped;
    logic read_only;
    logic [11:0] offset;
    offset = address[11:0];
    mapped = 1'b0;
    read_only = 1'b0;
    case (address[15:12])
      4'h0: begin
        mapped = offset inside {12'h000, 12'h004, 12'h008, 12'h010, 12'h014} ||
                 (offset >= 12'h020 && offset <= 12'h040) || (offset >= 12'h080 && offset <= 12'h090);
        read_only = offset == 12'h004 || offset >= 12'h080;
      end
      4'h1: mapped = offset < 12'h800;
      4'h2: mapped = offset < 12'h400;
      4'h3: begin
        mapped = offset < 12'h800;
        read_only = 1'b1;
      end
      4'h4, 4'h5, 4'h6: begin
        mapped = 1'b1;
        read_only = 1'b1;
      end
      default: mapped = 1'b0;
    endcase
    return size != 3'd2 || address[1:0] != 2'd0 || !mapped || (write && read_only);
  endfunction

  function automatic int new_transfer(input logic write, input logic [15:0] address, input logic [2:0] size);
    int id;
    id = transfer_count;
    transfer_count++;
    transfer_write[id] = write;
    transfer_addr[id] = address;
    transfer_size[id] = size;
    transfer_wdata[id] = {id[15:0], 16'($urandom())};
    transfer_rejected[id] = expect_reject(write, address, size);
    transfer_executions[id] = 0;
    transfer_acked[id] = 1'b0;
    transfer_finished[id] = 1'b0;
    transfer_dropped[id] = 1'b0;
    return id;
  endfunction

  function automatic logic [15:0] random_address();
    int choice;
    choice = int'($urandom_range(0, 99));
    if (choice < 15) begin
      return 16'h0000 + 16'($urandom_range(0, 63) * 4);
    end else if (choice < 35) begin
      return 16'h1000 + 16'($urandom_range(0, 511) * 4);
    end else if (choice < 55) begin
      return 16'h2000 + 16'($urandom_range(0, 255) * 4);
    end else if (choice < 70) begin
      return 16'h3000 + 16'($urandom_range(0, 511) * 4);
    end else if (choice < 85) begin
      return 16'h4000 + 16'($urandom_range(0, 3071) * 4);
    end else if (choice < 95) begin
      return 16'($urandom());
    end
    return 16'h0000 + 16'($urandom_range(0, 15) * 4) + 16'($urandom_range(1, 3));
  endfunction

  // MASTER
  // Queue of transfers to issue; -2 is an idle cycle, -3 a busy cycle, -4 an
  // unselected cycle.
  int queue [$];
  int address_id = -1;
  int data_id = -1;
  logic data_idle = 1'b0;
  logic last_ready = 1'b1;
  logic last_resp = 1'b0;
  logic bus_reset = 1'b0;
  logic releasing = 1'b0;
  int release_probe = -1;
  int fab_cycle = 0;
  int data_start;
  int latency_read_min = 1000;
  int latency_read_max = 0;
  int latency_write_min = 1000;
  int latency_write_max = 0;
  longint latency_read_sum = 0;
  longint latency_write_sum = 0;
  int latency_read_count = 0;
  int latency_write_count = 0;
  int ok_count = 0;
  int error_count = 0;
  int dropped_count = 0;
  longint core_reset_last_high = -1000000;

  task automatic drive_idle(input logic [1:0] trans, input logic select);
    ahb_hsel <= select;
    ahb_htrans <= trans;
    ahb_haddr <= 16'($urandom());
    ahb_hwrite <= 1'($urandom());
    ahb_hsize <= 3'd2;
  endtask

  // Presents the next queued item as the address phase of the coming cycle.
  task automatic drive_next();
    address_id = -1;
    if (queue.size() == 0) begin
      drive_idle(2'b00, 1'b1);
    end else begin
      int next;
      next = queue.pop_front();
      if (next == -2) begin
        drive_idle(2'b00, 1'b1);
      end else if (next == -3) begin
        drive_idle(2'b01, 1'b1);
      end else if (next == -4) begin
        drive_idle(2'b10, 1'b0);
      end else begin
        address_id = next;
        ahb_hsel <= 1'b1;
        ahb_htrans <= $urandom_range(0, 1) ? 2'b10 : 2'b11;
        ahb_haddr <= transfer_addr[next];
        ahb_hwrite <= transfer_write[next];
        ahb_hsize <= transfer_size[next];
      end
    end
  endtask

  function automatic void drop(input int id);
    if (id >= 0 && !transfer_rejected[id] && !transfer_finished[id]) begin
      transfer_dropped[id] = 1'b1;
      dropped_count++;
    end
  endfunction

  function automatic void finish_transfer(input int id, input logic response_err, input logic [31:0] rdata);
    logic reset_nearby;
    int latency;
    transfer_finished[id] = 1'b1;
    transfer_response_err[id] = response_err;
    reset_nearby = core_reset_last_high >= transfer_accept_time[id] - 12000;
    latency = fab_cycle - transfer_accept_cycle[id];
    if (transfer_rejected[id]) begin
      if (!response_err) begin
        fail($sformatf("transfer %0d at %h size %0d write %0d: OKAY, expected ERROR", id, transfer_addr[id], transfer_size[id], transfer_write[id]));
      end
      if (transfer_executions[id] != 0) begin
        fail($sformatf("rejected transfer %0d reached the core", id));
      end
      if (latency != 2) begin
        fail($sformatf("rejected transfer %0d took %0d cycles", id, latency));
      end
    end else if (!response_err) begin
      if (transfer_executions[id] != 1 || !transfer_acked[id] || transfer_core_err[id]) begin
        fail($sformatf("transfer %0d OKAY after %0d executions, acked %0d err %0d", id, transfer_executions[id], transfer_acked[id], transfer_core_err[id]));
      end else if (!transfer_write[id] && rdata != transfer_core_rdata[id]) begin
        fail($sformatf("transfer %0d read %h, core returned %h", id, rdata, transfer_core_rdata[id]));
      end
      // Bus latency is counted where the core answered within two cycles.
      if (!reset_nearby && transfer_core_wait[id] <= 2) begin
        if (transfer_write[id]) begin
          latency_write_min = latency < latency_write_min ? latency : latency_write_min;
          latency_write_max = latency > latency_write_max ? latency : latency_write_max;
          latency_write_sum += latency;
          latency_write_count++;
        end else begin
          latency_read_min = latency < latency_read_min ? latency : latency_read_min;
          latency_read_max = latency > latency_read_max ? latency : latency_read_max;
          latency_read_sum += latency;
          latency_read_count++;
        end
      end
    end else begin
      if (transfer_executions[id] > 1) begin
        fail($sformatf("transfer %0d executed %0d times", id, transfer_executions[id]));
      end
      if (!(transfer_acked[id] && transfer_core_err[id]) && !reset_nearby) begin
        fail($sformatf("transfer %0d ERROR without core error or core reset (executions %0d)", id, transfer_executions[id]));
      end
    end
    if (response_err) begin
      error_count++;
    end else begin
      ok_count++;
    end
  endfunction

  // The master works like clocked logic: it samples the slave at the rising
  // edge and drives the next cycle with nonblocking assignments.
  always @(posedge clk_fab) begin
    fab_cycle++;
    if (!rst_fab_n) begin
      // HRESETn also resets the bus masters: transfers in flight are dropped.
      drop(data_id);
      drop(address_id);
      data_id = -1;
      data_idle = 1'b0;
      bus_reset = 1'b1;
      last_ready = 1'b1;
      last_resp = 1'b0;
      // The first address phase is presented in the first cycle after release.
      if (releasing) begin
        if (release_probe >= 0) begin
          queue.push_front(release_probe);
          release_probe = -1;
        end
        drive_next();
      end else begin
        address_id = -1;
        drive_idle(2'b00, 1'b0);
      end
    end else begin
      // RESPONSE CHECKS
      if (!bus_reset) begin
        if (last_resp && !last_ready && !(ahb_hresp && ahb_hreadyout)) begin
          fail("ERROR response without its second cycle");
        end
        if (ahb_hresp && ahb_hreadyout && !(last_resp && !last_ready)) begin
          fail("ERROR second cycle without the first");
        end
        if (data_idle && !(ahb_hreadyout && !ahb_hresp)) begin
          fail("idle transfer without a zero-wait OKAY");
        end
      end
      bus_reset = 1'b0;
      last_ready = ahb_hreadyout;
      last_resp = ahb_hresp;

      if (data_id >= 0 && fab_cycle - transfer_accept_cycle[data_id] > TIMEOUT_CYCLES) begin
        $fatal(1, "transfer %0d at %h never completed", data_id, transfer_addr[data_id]);
      end

      if (ahb_hreadyout) begin
        if (data_id >= 0) begin
          finish_transfer(data_id, ahb_hresp, ahb_hrdata);
        end

        // The address phase of the cycle just ended has been taken.
        data_id = address_id;
        data_idle = address_id < 0;
        if (data_id >= 0) begin
          transfer_accept_time[data_id] = $time;
          transfer_accept_cycle[data_id] = fab_cycle;
          ahb_hwdata <= transfer_wdata[data_id];
        end else begin
          ahb_hwdata <= $urandom();
        end
        drive_next();
      end else begin
        data_idle = 1'b0;
        // The master may cancel its next transfer in the first ERROR cycle.
        if (ahb_hresp && address_id >= 0 && $urandom_range(0, 3) == 0) begin
          queue.push_front(address_id);
          address_id = -1;
          drive_idle(2'b00, 1'b1);
        end
      end
    end
  end

  // The master's outputs drop as soon as HRESETn falls, mid-cycle.
  always @(negedge rst_fab_n) begin
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 16'($urandom());
    ahb_hwdata <= $urandom();
  end

  // CORE RESPONDER
  // Stands in for the control unit: random latency, an error on a fixed
  // subset of addresses, and a memory behind it.
  logic [31:0] memory [int];
  logic        responder_busy = 1'b0;
  logic        long_latency = 1'b0;
  int          serving;
  int          responder_wait;
  logic        serving_write;
  logic [15:0] serving_addr;
  logic [31:0] serving_wdata;

  function automatic logic core_error(input logic write, input logic [15:0] address);
    return (address[15:12] == 4'h4 && address[6:2] == 5'd7) || (write && address[15:12] == 4'h1 && address[4]);
  endfunction

  function automatic int match_request();
    if (data_id >= 0 && !transfer_rejected[data_id] && transfer_write[data_id] == host_write && transfer_addr[data_id] == host_addr &&
        (!host_write || transfer_wdata[data_id] == host_wdata)) begin
      return data_id;
    end
    for (int id = transfer_count - 1; id >= 0 && id >= transfer_count - 50; id--) begin
      if (transfer_dropped[id] && transfer_executions[id] == 0 && transfer_write[id] == host_write && transfer_addr[id] == host_addr &&
          (!host_write || transfer_wdata[id] == host_wdata)) begin
        return id;
      end
    end
    return -1;
  endfunction

  // host_req may still be high in the first cycle of a core reset, where the
  // control unit is in reset too and ignores it.
  logic rst_before = 1'b0;

  always @(negedge clk_core) begin
    host_ack = 1'b0;
    if (rst) begin
      core_reset_last_high = $time;
      responder_busy = 1'b0;
      if (host_req && rst_before) begin
        fail("host_req during core reset");
      end
      rst_before = 1'b1;
    end else begin
      rst_before = 1'b0;
      if (host_req) begin
        if (responder_busy) begin
          fail("host_req before the previous host_ack");
        end
        serving = match_request();
        if (serving < 0) begin
          fail($sformatf("host request write %0d at %h data %h matches no transfer", host_write, host_addr, host_wdata));
        end else begin
          transfer_executions[serving]++;
          if (transfer_executions[serving] > 1) begin
            fail($sformatf("transfer %0d executed twice", serving));
          end
        end
        responder_busy = 1'b1;
        if (long_latency) begin
          responder_wait = int'($urandom_range(0, 24));
        end else begin
          responder_wait = $urandom_range(0, 3) == 0 ? int'($urandom_range(0, 12)) : int'($urandom_range(0, 3));
        end
        if (serving >= 0) begin
          transfer_core_wait[serving] = responder_wait;
        end
        serving_write = host_write;
        serving_addr = host_addr;
        serving_wdata = host_wdata;
      end
      if (responder_busy) begin
        if (host_write != serving_write || host_addr != serving_addr || host_wdata != serving_wdata) begin
          fail("host request changed before host_ack");
        end
        if (responder_wait == 0) begin
          host_ack = 1'b1;
          host_err = core_error(serving_write, serving_addr);
          if (serving_write) begin
            host_rdata = $urandom();
          end else begin
            host_rdata = memory.exists(int'(serving_addr)) ? memory[int'(serving_addr)] : {serving_addr, ~serving_addr};
          end
          if (serving_write && !host_err) begin
            memory[int'(serving_addr)] = serving_wdata;
          end
          if (serving >= 0) begin
            transfer_acked[serving] = 1'b1;
            transfer_core_err[serving] = host_err;
            transfer_core_rdata[serving] = host_rdata;
          end
          responder_busy = 1'b0;
        end else begin
          responder_wait--;
        end
      end
    end
  end

  // RESETS
  // Core reset: asynchronous edges, at least eight clk_core cycles.
  task automatic core_reset(input int cycles);
    #(int'($urandom_range(0, 1999)));
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(int'($urandom_range(0, 800)));
    rst_core_n = 1'b1;
  endtask

  // Fabric reset: asserted at any time, released just after a clk_fab edge.
  task automatic fab_reset(input int cycles);
    #(int'($urandom_range(0, 1999)));
    rst_fab_n = 1'b0;
    repeat (cycles - 1) @(posedge clk_fab);
    #50;
    releasing = 1'b1;
    @(posedge clk_fab);
    #50;
    rst_fab_n = 1'b1;
    releasing = 1'b0;
  endtask

  task automatic wait_done(input int id);
    int limit;
    limit = 0;
    while (!transfer_finished[id] && !transfer_dropped[id]) begin
      @(negedge clk_fab);
      limit++;
      if (limit > 4 * TIMEOUT_CYCLES) begin
        $fatal(1, "transfer %0d still waiting", id);
      end
    end
  endtask

  // Write then read back one word; both must succeed.
  task automatic check_access(input logic [15:0] address);
    int write_id;
    int read_id;
    write_id = new_transfer(1'b1, address, 3'd2);
    read_id = new_transfer(1'b0, address, 3'd2);
    queue.push_back(write_id);
    queue.push_back(read_id);
    wait_done(read_id);
    if (transfer_response_err[write_id] || transfer_response_err[read_id] || transfer_core_rdata[read_id] != transfer_wdata[write_id]) begin
      fail($sformatf("write and read back at %h after reset failed", address));
    end
  endtask

  function automatic logic [15:0] clean_address(input int index);
    return 16'h2000 + 16'((index % 200) * 4 + 32);
  endfunction

  // TEST
  initial begin
    int id;
    int probe;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    drive_idle(2'b00, 1'b0);
    ahb_hwdata <= '0;
    repeat (12) @(posedge clk_fab);
    #50;
    rst_fab_n = 1'b1;
    #(int'($urandom_range(0, 999)));
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_fab);

    // DIRECTED ACCESSES AND DECODE ERRORS
    for (int index = 0; index < $size(DIRECTED); index++) begin
      queue.push_back(new_transfer(1'b1, DIRECTED[index], 3'd2));
      queue.push_back(new_transfer(1'b0, DIRECTED[index], 3'd2));
    end
    for (int size = 0; size < 8; size++) begin
      queue.push_back(new_transfer(1'b0, 16'h2000, 3'(size)));
    end
    queue.push_back(-3);
    queue.push_back(-4);
    id = new_transfer(1'b0, 16'h0000, 3'd2);
    queue.push_back(id);
    wait_done(id);

    // FABRIC RESET IN EACH CYCLE OF A TRANSFER
    // Long core latencies keep the core busy across the reset, and a second
    // transfer keeps the bus busy when the pin falls.
    long_latency = 1'b1;
    for (int offset = 0; offset < 20; offset++) begin
      for (int round = 0; round < 6; round++) begin
        id = new_transfer(round[0], clean_address(offset), 3'd2);
        queue.push_back(id);
        queue.push_back(new_transfer(1'b1, clean_address(offset + 20), 3'd2));
        while (data_id != id) begin
          @(negedge clk_fab);
        end
        repeat (offset) @(posedge clk_fab);
        probe = new_transfer(round[1], clean_address(offset + 50), 3'd2);
        release_probe = probe;
        fab_reset(4);
        wait_done(probe);
        if (transfer_response_err[probe] || transfer_executions[probe] != 1) begin
          fail($sformatf("transfer in the first cycle after a fabric reset at offset %0d failed", offset));
        end
        check_access(clean_address(offset + 100));
      end
    end

    // CORE RESET IN EACH CYCLE OF A TRANSFER
    for (int offset = 0; offset < 48; offset++) begin
      for (int round = 0; round < 3; round++) begin
        id = new_transfer(round[0] ^ offset[0], clean_address(offset), 3'd2);
        queue.push_back(id);
        queue.push_back(new_transfer(1'b1, clean_address(offset + 20), 3'd2));
        while (data_id != id) begin
          @(negedge clk_fab);
        end
        repeat (offset) @(posedge clk_core);
        core_reset(8);
        wait_done(id);
        repeat (10) @(posedge clk_fab);
        check_access(clean_address(offset + 100));
      end
    end
    long_latency = 1'b0;

    // BOTH RESETS TOGETHER
    for (int round = 0; round < 16; round++) begin
      id = new_transfer(1'($urandom()), clean_address(round), 3'd2);
      queue.push_back(id);
      repeat ($urandom_range(0, 12)) @(posedge clk_fab);
      fork
        core_reset(8 + int'($urandom_range(0, 4)));
        fab_reset(4 + int'($urandom_range(0, 2)));
      join
      repeat (10) @(posedge clk_fab);
      check_access(clean_address(round + 100));
    end

    // RANDOM TRAFFIC WITH RESETS
    fork
      begin
        for (int i = 0; i < RANDOM_TRANSFERS; i++) begin
          int choice;
          choice = int'($urandom_range(0, 99));
          if (choice < 8) begin
            queue.push_back(-2);
          end else if (choice < 10) begin
            queue.push_back(-3);
          end else if (choice < 12) begin
            queue.push_back(-4);
          end else begin
            queue.push_back(new_transfer(1'($urandom()), random_address(), $urandom_range(0, 19) == 0 ? 3'($urandom()) : 3'd2));
          end
          while (queue.size() > 4) begin
            @(negedge clk_fab);
          end
        end
      end
      begin
        repeat (12) begin
          repeat ($urandom_range(300, 1500)) @(posedge clk_fab);
          if ($urandom_range(0, 1) == 0) begin
            core_reset(8 + int'($urandom_range(0, 8)));
          end else begin
            fab_reset(4 + int'($urandom_range(0, 4)));
          end
        end
      end
    join
    id = new_transfer(1'b0, 16'h0000, 3'd2);
    queue.push_back(id);
    wait_done(id);
    repeat (50) @(posedge clk_fab);

    // Every dropped transfer has run at most once, and nothing is left waiting.
    for (int i = 0; i < transfer_count; i++) begin
      if (transfer_executions[i] > 1) begin
        fail($sformatf("transfer %0d executed %0d times", i, transfer_executions[i]));
      end
    end
    if (responder_busy) begin
      fail("core request still open at the end");
    end

    $display("transfers %0d: %0d OKAY, %0d ERROR, %0d dropped by a fabric reset", transfer_count, ok_count, error_count, dropped_count);
    $display("read latency %0d to %0d cycles, mean %0.2f; write latency %0d to %0d cycles, mean %0.2f (core answer within two cycles)",
             latency_read_min, latency_read_max, real'(latency_read_sum) / latency_read_count,
             latency_write_min, latency_write_max, real'(latency_write_sum) / latency_write_count);
    if (errors != 0) begin
      $fatal(1, "ahb: %0d errors", errors);
    end
    $display("PASS ahb");
    $finish;
  end

endmodule
