`timescale 1ns/1ps

module tsu_xcheck_tb;

  localparam realtime REF_HALF_PERIOD = 4.06901;
  localparam realtime REG_HALF_PERIOD = 5.0;
  localparam realtime TIME_LIMIT = 200_000.0;

  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_PLL_CTRL = 10'h003;
  localparam logic [31:0] PLL_ENABLE_FBDIV_8 = 32'h0000_0011;

  localparam int ACK_LIMIT = 2000;
  localparam int POLL_LIMIT = 100;
  localparam int SEND_LIMIT = 5000;
  localparam int PENDING = 16;
  localparam int TASK_CYCLES = 24;
  localparam int REPORT_LIMIT = 12;

  // bare minimum of traffic for the run to count
  localparam int MIN_CORE_SAMPLES = 300;
  localparam int MIN_DISPATCHES = 40;
  localparam int MIN_COMPLETIONS = 40;
  localparam int MIN_DMA_COMMANDS = 10;

  logic ref_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;

  logic desc_valid = 1'b0;
  logic [1:0] desc_carrier = '0;
  logic [127:0] desc_data = '0;
  logic [3:0] desc_ready;
  logic dma_valid;
  logic [95:0] dma_cmd;
  logic dma_ready = 1'b0;
  logic [3:0] disp_valid;
  logic [447:0] disp_data;
  logic [3:0] disp_ready = '0;
  logic disp_rst_n;
  logic [3:0] cmpl_valid = '0;
  logic [47:0] cmpl_data = '0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  tsu dut (
    .ref_clk      (ref_clk),
    .reg_clk      (reg_clk),
    .scan_clk     (1'b0),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .ref_rst_n    (ref_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .desc_valid   (desc_valid),
    .desc_carrier (desc_carrier),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .dma_valid    (dma_valid),
    .dma_cmd      (dma_cmd),
    .dma_ready    (dma_ready),
    .disp_valid   (disp_valid),
    .disp_data    (disp_data),
    .disp_ready   (disp_ready),
    .disp_rst_n   (disp_rst_n),
    .cmpl_valid   (cmpl_valid),
    .cmpl_data    (cmpl_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // the core clock exists only while the pll is locked
  wire core_clk = dut.u_pll.CLKOUT;

  always #(REF_HALF_PERIOD) ref_clk = ~ref_clk;
  always #(REG_HALF_PERIOD) reg_clk = ~reg_clk;

  string phase = "power-up";
  int errors = 0;
  int reg_samples = 0;
  int core_samples = 0;
  int core_cycle = 0;
  int reg_reset_edges = 0;
  bit reg_armed = 1'b0;
  bit core_armed = 1'b0;
  int sent = 0;
  int dispatched = 0;
  int completed = 0;
  int dma_commands = 0;
  int seed = 7;

  task automatic enter(input string name);
    phase = name;
    $display("xcheck: %s at %0.3f ns, %0d dispatches, %0d completions, %0d dma commands so far",
             name, $realtime, dispatched, completed, dma_commands);
  endtask

  task automatic fail(input string reason);
    $display("XCHECK FAIL: %s (%s, %0.3f ns)", reason, phase, $realtime);
    $fatal(1, "xcheck failed");
  endtask

  initial begin
    #(TIME_LIMIT);
    fail("time limit reached");
  end

  // unknown outputs
  task automatic check(input string name, input logic [447:0] value);
    if (^value === 1'bx) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("XCHECK: %s unknown at %0.3f ns in %s", name, $realtime, phase);
      end
    end
  endtask

  task automatic check_core_outputs();
    check("desc_ready", {444'd0, desc_ready});
    check("disp_valid", {444'd0, disp_valid});
    check("dma_valid", {447'd0, dma_valid});
    check("disp_rst_n", {447'd0, disp_rst_n});
    for (int link = 0; link < 4; link++) begin
      if (disp_valid[link] === 1'b1) begin
        check($sformatf("disp_data of link %0d", link), {336'd0, disp_data[112*link +: 112]});
      end
    end
    if (dma_valid === 1'b1) begin
      check("dma_cmd", {352'd0, dma_cmd});
    end
  endtask

  task automatic check_reg_outputs();
    check("reg_ack", {447'd0, reg_ack});
    if (reg_ack === 1'b1) begin
      check("reg_rdata", {416'd0, reg_rdata});
    end
  endtask

  // a reset has acted once its domain has clocked it in
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_reset_edges++;
    end
    if (reg_reset_edges >= 2) begin
      reg_armed = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle >= 2) begin
      core_armed = 1'b1;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      check_reg_outputs();
      reg_samples++;
    end
    if (core_armed) begin
      check_core_outputs();
    end
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      check_core_outputs();
      core_samples++;
    end
  end

  // pe array and dma engine, all bench inputs change at the falling core edge
  logic [8:0] pending_word [4*PENDING];
  int pending_due [4*PENDING];
  bit pending_valid [4*PENDING];

  initial begin
    for (int i = 0; i < 4 * PENDING; i++) begin
      pending_valid[i] = 1'b0;
      pending_word[i] = '0;
      pending_due[i] = 0;
    end
  end

  always @(negedge core_clk) begin : pe_array
    int draw;
    int slot;
    logic [111:0] message;
    draw = $random(seed);

    if (disp_rst_n !== 1'b1) begin
      for (int i = 0; i < 4 * PENDING; i++) begin
        pending_valid[i] = 1'b0;
      end
      cmpl_valid = '0;
      cmpl_data = '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        disp_ready[link] = draw[link*2 +: 2] != 2'b00;
        if (disp_valid[link] === 1'b1 && disp_ready[link]) begin
          message = disp_data[112*link +: 112];
          slot = -1;
          for (int i = 0; i < PENDING; i++) begin
            if (slot < 0 && !pending_valid[link*PENDING + i]) begin
              slot = link * PENDING + i;
            end
          end
          if (slot < 0) begin
            fail($sformatf("more than %0d tasks running on link %0d", PENDING, link));
          end
          pending_valid[slot] = 1'b1;
          pending_word[slot] = message[8:0];
          pending_due[slot] = core_cycle + TASK_CYCLES + (link * 5) + message[2:0];
          dispatched++;
        end

        slot = -1;
        for (int i = 0; i < PENDING; i++) begin
          if (slot < 0 && pending_valid[link*PENDING + i] && pending_due[link*PENDING + i] <= core_cycle) begin
            slot = link * PENDING + i;
          end
        end
        cmpl_valid[link] = slot >= 0;
        cmpl_data[12*link +: 12] = '0;
        if (slot >= 0) begin
          cmpl_data[12*link +: 12] = {3'b000, pending_word[slot]};
          pending_valid[slot] = 1'b0;
          completed++;
        end
      end
    end

    dma_ready = draw[9:8] != 2'b00;
    if (dma_valid === 1'b1 && dma_ready) begin
      dma_commands++;
    end
  end

  // descriptors
  function automatic logic [19:0] output_start(input int number);
    return 20'h40000 + 20'h20 * (number % 12);
  endfunction

  function automatic logic [127:0] make_desc(input int number);
    logic [127:0] desc;
    logic [31:0] index;
    index = number;
    desc = '0;
    // every fourth task reads what the task four before it wrote
    if (number % 4 == 3 && number >= 4) begin
      desc[19:0] = output_start(number - 4);
    end else begin
      desc[19:0] = 20'h01000 + 20'h40 * index[11:0];
    end
    desc[26:20] = 7'd15;
    desc[46:27] = 20'h20000 + 20'h10 * index[11:0];
    desc[53:47] = 7'd7;
    desc[73:54] = output_start(number);
    desc[80:74] = 7'd15;
    desc[81] = index[0];
    desc[83:82] = index[3:2];
    desc[91:84] = index[7:0];
    desc[123:92] = 32'h5eed_0000 + index;
    return desc;
  endfunction

  task automatic send_tasks(input int first, input int count);
    int number;
    int waited;
    number = first;
    waited = 0;
    while (number < first + count) begin
      @(negedge core_clk);
      desc_valid = 1'b1;
      desc_carrier = number[1:0];
      desc_data = make_desc(number);
      if (desc_ready[number[1:0]] === 1'b1) begin
        number++;
        sent++;
        waited = 0;
      end else begin
        waited++;
        if (waited > SEND_LIMIT) begin
          fail($sformatf("descriptor %0d not taken in %0d cycles", number, SEND_LIMIT));
        end
      end
    end
    @(negedge core_clk);
    desc_valid = 1'b0;
    desc_data = '0;
  endtask

  // register port
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for address %h", address));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;

    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack stays high after the access of address %h", address));
      end
    end
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // every named register and one that the map leaves out
  task automatic read_registers();
    logic [9:0] addresses [7];
    logic [31:0] value;
    addresses = '{10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h3ff};
    foreach (addresses[i]) begin
      access(1'b0, addresses[i], '0, value);
    end
  endtask

  task automatic wait_status(input int bit_index, input string name);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, '0, status);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("%s not seen in %0d reads of STATUS", name, POLL_LIMIT));
      end
    end while (status[bit_index] !== 1'b1);
  endtask

  task automatic start_core();
    write_register(ADDR_CONTROL, 32'd1);
    wait_status(1, "CORE_READY");
  endtask

  task automatic bring_up();
    write_register(ADDR_PLL_CTRL, PLL_ENABLE_FBDIV_8);
    wait_status(0, "LOCK");
    start_core();
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // resets alone, in mid-traffic, then the bring-up again
  initial begin
    repeat (6) @(posedge reg_clk);
    #3.1 ref_rst_n = 1'b1;
    #2.3 reg_rst_n = 1'b1;
    #1.7 core_rst_n = 1'b1;

    enter("bring-up");
    read_registers();
    bring_up();
    enter("traffic");
    send_tasks(0, 32);
    wait_core_cycles(200);

    enter("core reset");
    fork
      send_tasks(32, 32);
      begin
        wait_core_cycles(40);
        core_rst_n = 1'b0;
        #25.3 core_rst_n = 1'b1;
        read_registers();
        wait_status(1, "CORE_READY");
      end
    join
    enter("traffic after core reset");
    wait_core_cycles(200);

    enter("register reset");
    fork
      send_tasks(64, 32);
      begin
        wait_core_cycles(40);
        reg_rst_n = 1'b0;
        #41.9 reg_rst_n = 1'b1;
        read_registers();
        start_core();
      end
    join
    enter("traffic after register reset");
    wait_core_cycles(200);

    enter("reference reset");
    write_register(ADDR_CONTROL, 32'd0);
    while (disp_rst_n !== 1'b0) begin
      @(negedge reg_clk);
    end
    ref_rst_n = 1'b0;
    #47.5 ref_rst_n = 1'b1;
    read_registers();
    bring_up();
    enter("traffic after reference reset");
    send_tasks(96, 32);
    wait_core_cycles(300);

    enter("end");
    if (errors > 0) begin
      fail($sformatf("%0d unknown samples of control outputs", errors));
    end
    if (core_samples < MIN_CORE_SAMPLES || dispatched < MIN_DISPATCHES
        || completed < MIN_COMPLETIONS || dma_commands < MIN_DMA_COMMANDS) begin
      fail($sformatf("too little traffic: %0d core samples, %0d dispatches, %0d completions, %0d dma commands",
                     core_samples, dispatched, completed, dma_commands));
    end
    $display("XCHECK PASS: %0d core and %0d register samples, %0d descriptors, %0d dispatches, %0d completions, %0d dma commands",
             core_samples, reg_samples, sent, dispatched, completed, dma_commands);
    $finish;
  end

endmodule
