// Four-state check: no control output is unknown once its reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  import cfu_pkg::*;
  import cfu_ref_model::*;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int FILL_LATENCY = 12;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic [WAVE_W-1:0]      req_wave = '0;
  logic [DEST_W-1:0]      req_dest = '0;
  logic [PC_HASH_W-1:0]   req_pc_hash = '0;
  logic [ADDR_W-1:0]      req_base = '0;
  logic [LANES-1:0]       req_mask = '0;
  logic [LANES*32-1:0]    req_offset = '0;
  logic                   sres_valid;
  logic [WAVE_W-1:0]      sres_wave;
  logic [DEST_W-1:0]      sres_dest;
  logic [LANES-1:0]       sres_lanes;
  logic [1:0]             sres_word;
  logic [127:0]           sres_data;
  logic                   vres_valid;
  logic [WAVE_W-1:0]      vres_wave;
  logic [DEST_W-1:0]      vres_dest;
  logic [LANES-1:0]       vres_lanes;
  logic [LANES*32-1:0]    vres_data;
  logic                   squash_valid;
  logic [WAVE_W-1:0]      squash_wave;
  logic [DEST_W-1:0]      squash_dest;
  logic                   miss_valid;
  logic                   miss_ready = 1'b1;
  logic [MISS_ID_W-1:0]   miss_id;
  logic [LINE_ADDR_W-1:0] miss_addr;
  logic                   fill_valid = 1'b0;
  logic [MISS_ID_W-1:0]   fill_id = '0;
  logic [LINE_W-1:0]      fill_data = '0;
  logic                   hsel = 1'b0;
  logic [11:0]            haddr = '0;
  logic [1:0]             htrans = 2'b00;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = 3'b010;
  logic [31:0]            hwdata = '0;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  jacksmelt_cfu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_wave     (req_wave),
    .req_dest     (req_dest),
    .req_pc_hash  (req_pc_hash),
    .req_base     (req_base),
    .req_mask     (req_mask),
    .req_offset   (req_offset),
    .sres_valid   (sres_valid),
    .sres_wave    (sres_wave),
    .sres_dest    (sres_dest),
    .sres_lanes   (sres_lanes),
    .sres_word    (sres_word),
    .sres_data    (sres_data),
    .vres_valid   (vres_valid),
    .vres_wave    (vres_wave),
    .vres_dest    (vres_dest),
    .vres_lanes   (vres_lanes),
    .vres_data    (vres_data),
    .squash_valid (squash_valid),
    .squash_wave  (squash_wave),
    .squash_dest  (squash_dest),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_id      (miss_id),
    .miss_addr    (miss_addr),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #0.4;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = !hclk;
  end

  int errors = 0;
  int core_edges_in_reset = 0;
  int fabric_edges_in_reset = 0;
  bit core_reset_acted = 0;
  bit fabric_reset_acted = 0;
  int results = 0;

  function automatic void unknown(string name);
    errors++;
    if (errors <= 20) $error("%s is unknown at %0.3f ns", name, $realtime);
  endfunction

  // Core outputs, sampled in the middle of each clk cycle
  always @(negedge clk) begin
    if (req_ready === 1'bx || req_ready === 1'bz) unknown("req_ready");
    if (miss_valid === 1'bx || miss_valid === 1'bz) unknown("miss_valid");
    if (core_reset_acted) begin
      if ($isunknown(sres_valid)) unknown("sres_valid");
      if ($isunknown(vres_valid)) unknown("vres_valid");
      if ($isunknown(squash_valid)) unknown("squash_valid");
      if (sres_valid === 1'b1 && $isunknown({sres_wave, sres_dest, sres_lanes, sres_word, sres_data}))
        unknown("a scalar result");
      if (vres_valid === 1'b1 && $isunknown({vres_wave, vres_dest, vres_lanes, vres_data}))
        unknown("a vector result");
      if (squash_valid === 1'b1 && $isunknown({squash_wave, squash_dest})) unknown("a squash");
      if (miss_valid === 1'b1 && $isunknown({miss_id, miss_addr})) unknown("a miss request");
    end
    results += int'(sres_valid === 1'b1) + int'(vres_valid === 1'b1);
  end

  // The synchronous clear acts by the second clk edge after rst_n falls
  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_in_reset++;
      if (core_edges_in_reset >= 2) core_reset_acted = 1;
    end else begin
      core_edges_in_reset = 0;
    end
  end

  always @(negedge hclk) begin
    if (fabric_reset_acted) begin
      if ($isunknown(hreadyout)) unknown("hreadyout");
      if ($isunknown(hresp)) unknown("hresp");
      if ($isunknown(hrdata)) unknown("hrdata");
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_edges_in_reset++;
      if (fabric_edges_in_reset >= 1) fabric_reset_acted = 1;
    end else begin
      fabric_edges_in_reset = 0;
    end
  end

  // Fabric: one fill for each accepted request
  logic [LINE_ADDR_W-1:0] slot_line [MISS_SLOTS];
  int slot_due [MISS_SLOTS];
  int core_cycle = 0;

  initial begin
    for (int i = 0; i < MISS_SLOTS; i++) slot_due[i] = -1;
  end

  always @(posedge clk) begin
    core_cycle++;
    if (!rst_n) begin
      for (int i = 0; i < MISS_SLOTS; i++) slot_due[i] = -1;
    end else if (miss_valid === 1'b1 && miss_ready) begin
      slot_line[miss_id] = miss_addr;
      slot_due[miss_id] = core_cycle + FILL_LATENCY;
    end
  end

  always @(negedge clk) begin
    fill_valid <= 1'b0;
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (rst_n && slot_due[i] >= 0 && slot_due[i] <= core_cycle) begin
        fill_valid <= 1'b1;
        fill_id <= MISS_ID_W'(i);
        fill_data <= memory_line(slot_line[i]);
        slot_due[i] = -1;
        break;
      end
    end
  end

  // Load offered at a falling edge, held until accepted
  task automatic offer(int wave, int pc, logic [ADDR_W-1:0] base, logic [LANES-1:0] mask, int spread);
    @(negedge clk);
    req_valid = 1'b1;
    req_wave = WAVE_W'(wave);
    req_dest = DEST_W'(wave * 3);
    req_pc_hash = PC_HASH_W'(pc);
    req_base = base;
    req_mask = mask;
    for (int i = 0; i < LANES; i++) req_offset[32*i +: 32] = 32'(spread * 64 * (i % 4) + 4 * (i % 16));
    if (spread == 0) begin
      for (int i = 0; i < LANES; i++) req_offset[32*i +: 32] = 32'h40;
    end
    @(posedge clk);
    while (req_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic ahb(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
  endtask

  task automatic traffic(int count);
    for (int i = 0; i < count; i++) begin
      offer(i % 8, i % 4, 48'h0000_0100_0000 + 48'(i % 6) * 48'h1000, (i % 5 == 4) ? 32'h0 : 32'hffff_ffff,
            (i % 3 == 2) ? 1 + i % 3 : 0);
    end
  endtask

  initial begin
    // Both resets from the first instant, with every input known
    #(CLK_PERIOD_NS * 3.3);
    ahb(1'b0, 12'h004, 3'b010, '0);
    #(HCLK_PERIOD_NS * 2.0);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    #(CLK_PERIOD_NS * 3.3);
    rst_n = 1'b1;

    traffic(48);
    ahb(1'b0, 12'h000, 3'b010, '0);
    ahb(1'b0, 12'h008, 3'b010, '0);
    ahb(1'b1, 12'h100, 3'b010, 32'h1);
    ahb(1'b0, 12'h004, 3'b000, '0);
    repeat (200) @(posedge clk);

    // Each reset alone in mid-traffic
    fork
      traffic(24);
      begin
        repeat (20) @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        #(CLK_PERIOD_NS * 4.0);
        rst_n = 1'b1;
      end
    join
    fork
      ahb(1'b0, 12'h008, 3'b010, '0);
      begin
        @(posedge hclk);
        #0.05;
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #0.05;
        hresetn = 1'b1;
      end
    join
    ahb(1'b0, 12'h000, 3'b010, '0);
    repeat (300) @(posedge clk);

    if (results == 0) begin
      errors++;
      $error("no result came back, so the outputs were never exercised");
    end
    $display("%0d results checked", results);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d unknown outputs)", errors);
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog: the four-state run did not end");
    $finish;
  end

endmodule
