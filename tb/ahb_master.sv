// AHB-Lite master and response checker for the register port
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  typedef struct {
    int unsigned tag;
    bit to_unit;
    bit write;
    logic [11:0] address;
    logic [1:0] trans;
    logic [2:0] size;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct {
    bit valid;
    transfer_t transfer;
    bit error;
    int cycles;
  } phase_t;

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] FAIL_ADDRESS = 12'h008;

  // Queue of transfers and their results
  transfer_t pending [$];
  int unsigned next_tag = 0;
  int unsigned completed_tag = 0;
  bit completed [int unsigned];
  logic [31:0] result_data [int unsigned];
  bit result_error [int unsigned];
  bit result_dropped [int unsigned];
  real result_time [int unsigned];

  phase_t address_phase;
  phase_t data_phase;
  bit other_ready = 1;
  int other_ready_percent = 100;
  int reset_samples = 0;
  int errors = 0;
  int checked_reads = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // What the unit's registers must read back
  bit run_bit = 0;
  bit status_done = 0;
  logic [16:0] status_fail = '0;
  bit status_loaded = 0;
  bit fail_known = 0;
  bit expected_fail_known = 0;
  logic [16:0] expected_fail = '0;
  int observed_done = 0;
  logic [16:0] observed_fail = '0;

  function automatic void forget_status();
    status_done = 0;
    status_fail = '0;
    status_loaded = 0;
    fail_known = 0;
  endfunction

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: AHB %s", $realtime, text);
  endfunction

  function automatic bit in_map(logic [11:0] address);
    return address <= 12'h00b;
  endfunction

  function automatic bit expects_error(transfer_t transfer);
    return !in_map(transfer.address) || transfer.size != 3'b010;
  endfunction

  // Bus ready: the unit's own when it owns the data phase, else another slave's
  function automatic bit bus_ready();
    if (data_phase.valid && data_phase.transfer.to_unit) return hreadyout;
    if (data_phase.valid) return other_ready;
    return 1'b1;
  endfunction

  assign hready = (data_phase.valid && data_phase.transfer.to_unit) ? hreadyout :
                  (data_phase.valid ? other_ready : 1'b1);

  // Outputs as the next hclk edge takes them, with the address phase just driven
  function automatic void sample();
    bit ready;
    ready = bus_ready();
    if (!hresetn) begin
      reset_samples++;
      if (reset_samples > 1 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0))
        fail($sformatf("hreadyout %b hresp %b hrdata %h in reset", hreadyout, hresp, hrdata));
      if (address_phase.valid) begin
        result_dropped[address_phase.transfer.tag] = 1;
        completed[address_phase.transfer.tag] = 1;
        address_phase.valid = 0;
      end
      if (data_phase.valid) begin
        result_dropped[data_phase.transfer.tag] = 1;
        completed[data_phase.transfer.tag] = 1;
        data_phase.valid = 0;
      end
      run_bit = 0;
      forget_status();
      return;
    end
    reset_samples = 0;

    if (data_phase.valid && data_phase.transfer.to_unit) begin
      data_phase.cycles++;
      if (data_phase.error) begin
        if (data_phase.cycles == 1 && (hreadyout !== 1'b0 || hresp !== 1'b1))
          fail($sformatf("first cycle of an ERROR response to %h shows hreadyout %b hresp %b",
                         data_phase.transfer.address, hreadyout, hresp));
        if (data_phase.cycles == 2 && (hreadyout !== 1'b1 || hresp !== 1'b1))
          fail($sformatf("second cycle of an ERROR response to %h shows hreadyout %b hresp %b",
                         data_phase.transfer.address, hreadyout, hresp));
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("OKAY transfer to %h shows hreadyout %b hresp %b", data_phase.transfer.address,
                       hreadyout, hresp));
      end
    end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
    end

    if (!(data_phase.valid && data_phase.transfer.to_unit && !data_phase.transfer.write && !data_phase.error) &&
        hrdata !== '0)
      fail($sformatf("hrdata %h outside the data phase of an OKAY read", hrdata));

    if (data_phase.valid && ready) finish_data_phase();

    if (address_phase.valid && ready) begin
      data_phase.valid = address_phase.transfer.trans[1];
      data_phase.transfer = address_phase.transfer;
      data_phase.error = address_phase.transfer.to_unit && expects_error(address_phase.transfer);
      data_phase.cycles = 0;
      if (!address_phase.transfer.trans[1]) completed[address_phase.transfer.tag] = 1;
      address_phase.valid = 0;
    end
  endfunction

  function automatic void finish_data_phase();
    transfer_t transfer;
    logic [31:0] expected;
    transfer = data_phase.transfer;
    data_phase.valid = 0;
    result_data[transfer.tag] = hrdata;
    result_time[transfer.tag] = $realtime;
    result_error[transfer.tag] = transfer.to_unit ? hresp : 1'b0;
    completed[transfer.tag] = 1;
    if (!transfer.to_unit) return;
    if (data_phase.error) begin
      if (!transfer.write && hrdata !== '0) fail($sformatf("hrdata %h for a read answered with ERROR", hrdata));
      return;
    end
    if (transfer.write) begin
      if (transfer.address[11:2] == CTRL_ADDRESS[11:2]) begin
        if (transfer.wdata[0] && !run_bit) forget_status();
        run_bit = transfer.wdata[0];
      end
      return;
    end
    checked_reads++;
    case (transfer.address[11:2])
      CTRL_ADDRESS[11:2]: begin
        expected = {31'd0, run_bit};
        if (hrdata !== expected) fail($sformatf("CTRL read %h, expected %h", hrdata, expected));
      end
      STATUS_ADDRESS[11:2]: begin
        if (hrdata[31:1] !== '0) fail($sformatf("STATUS read %h sets unused bits", hrdata));
        if (status_loaded && hrdata[0] !== 1'b1)
          fail($sformatf("STATUS read %h after DONE was seen", hrdata));
        if (hrdata[0] === 1'b1) status_loaded = 1;
        status_done = hrdata[0];
        observed_done = int'(hrdata[0]);
      end
      default: begin
        if (hrdata[31:17] !== '0) fail($sformatf("FAIL read %h sets unused bits", hrdata));
        observed_fail = hrdata[16:0];
        if (fail_known && hrdata[16:0] !== status_fail)
          fail($sformatf("FAIL read %h changed from %h", hrdata, status_fail));
        // The fail map and DONE are loaded together, so a failing map means DONE is set from now on
        if (expected_fail_known && (status_loaded || hrdata[16:0] != '0) && hrdata[16:0] !== expected_fail)
          fail($sformatf("FAIL read %h with DONE set, the test's map is %h", hrdata, expected_fail));
        if (status_loaded || hrdata[16:0] != '0) begin
          status_loaded = 1;
          fail_known = 1;
          status_fail = hrdata[16:0];
        end
      end
    endcase
  endfunction

  // Inputs for the next hclk edge, driven at the falling edge before it
  function automatic void drive();
    other_ready = (draw() % 100) < 32'(other_ready_percent);
    if (data_phase.valid && data_phase.transfer.write) hwdata = data_phase.transfer.wdata;
    else hwdata = draw();
    if (!address_phase.valid && pending.size() != 0) begin
      address_phase.valid = 1;
      address_phase.transfer = pending.pop_front();
    end
    if (address_phase.valid) begin
      hsel = address_phase.transfer.to_unit;
      haddr = address_phase.transfer.address;
      htrans = address_phase.transfer.trans;
      hwrite = address_phase.transfer.write;
      hsize = address_phase.transfer.size;
    end else begin
      hsel = draw() % 2 == 0;
      haddr = 12'(draw());
      htrans = 2'b00;
      hwrite = draw() % 2 == 0;
      hsize = 3'(draw());
    end
  endfunction

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
    address_phase.valid = 0;
    data_phase.valid = 0;
  end

  // Queue a transfer and return its tag
  function automatic int unsigned post(bit to_unit, bit write, logic [11:0] address, logic [2:0] size,
                                       logic [31:0] wdata, logic [1:0] trans = 2'b10);
    transfer_t transfer;
    transfer.tag = next_tag++;
    transfer.to_unit = to_unit;
    transfer.write = write;
    transfer.address = address;
    transfer.trans = trans;
    transfer.size = size;
    transfer.wdata = wdata;
    pending.push_back(transfer);
    return transfer.tag;
  endfunction

  task automatic await(int unsigned tag);
    while (!completed.exists(tag)) @(posedge hclk);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    int unsigned tag;
    tag = post(1, 1, address, 3'b010, data);
    await(tag);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int unsigned tag;
    tag = post(1, 0, address, 3'b010, '0);
    await(tag);
    data = result_data[tag];
  endtask

  function automatic bit idle();
    return pending.size() == 0 && !address_phase.valid && !data_phase.valid;
  endfunction

  task automatic drain();
    while (!idle()) @(posedge hclk);
  endtask

  // Back-to-back reads of STATUS and FAIL, one address phase in every cycle
  function automatic void post_status_reads(int count);
    for (int i = 0; i < count; i++) void'(post(1, 0, i % 2 == 0 ? STATUS_ADDRESS : FAIL_ADDRESS, 3'b010, '0));
  endfunction

  // A run of random transfers to the unit and to another slave
  function automatic void post_random(int count);
    logic [11:0] address;
    logic [2:0] size;
    for (int i = 0; i < count; i++) begin
      case (draw() % 8)
        0: address = CTRL_ADDRESS;
        1, 2: address = STATUS_ADDRESS;
        3, 4: address = FAIL_ADDRESS;
        5: address = draw() % 2 == 0 ? 12'h00c : 12'h00c + 12'((draw() % 1000) * 4);
        6: address = 12'hffc;
        default: address = 12'h008;
      endcase
      size = draw() % 6 == 0 ? 3'(draw() % 3) : 3'b010;
      // The low address bits are ignored
      if (draw() % 5 == 0) address = address | 12'(draw() % 4);
      // Random writes leave RUN alone so that no memory test starts
      void'(post(draw() % 5 != 0, (draw() % 4 == 0) && address[11:2] != CTRL_ADDRESS[11:2], address, size, draw(),
                 draw() % 7 == 0 ? 2'b11 : (draw() % 9 == 0 ? 2'b01 : 2'b10)));
    end
  endfunction

endmodule
