package tsu_bench_pkg;

  localparam int MAX_TASKS = 2048;
  localparam int MAX_PAIRS = 4096;
  localparam int MAX_GROUPS = 64;
  localparam int PES = 32;
  localparam int SLOTS = 64;

  // message fields that the descriptor sets: kernel, params, lengths, out_start, in1_used, reserved
  localparam logic [111:0] MESSAGE_FIXED = {1'b1, 2'b00, 1'b1, 20'hfffff, 7'h7f, 6'h00, 7'h7f, 6'h00, 7'h7f, 6'h00,
                                            32'hffff_ffff, 8'hff, 3'b000, 6'h00};

  localparam int ORDER = 1;
  localparam int EXCLUSIVE = 2;

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_PLL_CTRL = 10'h003;
  localparam logic [9:0] REG_PE_ENABLE = 10'h004;
  localparam logic [9:0] REG_STALE = 10'h005;
  localparam logic [31:0] ID_VALUE = 32'h5453_0001;
  localparam logic [31:0] PLL_RUN = 32'h0000_0011;
  localparam logic [31:0] PLL_RESET_VALUE = 32'h0000_0010;

  // task table from the model's case files
  logic [255:0] task_line [MAX_TASKS];
  logic [31:0] pair_line [MAX_PAIRS];
  logic [111:0] message_line [MAX_TASKS];
  logic [31:0] case_info [8];
  int task_count;
  int pair_count;
  int group_first [MAX_GROUPS];
  int group_size [MAX_GROUPS];

  // cycles of the bench's copy of core_clk, counted at its rising edge
  int cycle;

  // held tasks complete once released
  bit released [MAX_TASKS];

  // only the first failure is reported, since others in the same time step follow from it
  bit failed;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1;
    $finish;
  endfunction

  task automatic load_case(input string name);
    string path;
    failed = 0;
    for (int id = 0; id < MAX_TASKS; id++) begin
      task_line[id] = '0;
      message_line[id] = '0;
      released[id] = 0;
    end
    for (int index = 0; index < MAX_PAIRS; index++)
      pair_line[index] = '0;
    for (int index = 0; index < 8; index++)
      case_info[index] = '0;
    path = {"tests/cases/", name, ".info.hex"};
    $readmemh(path, case_info);
    task_count = int'(case_info[0]);
    pair_count = int'(case_info[1]);
    if (task_count == 0 || task_count > MAX_TASKS || pair_count > MAX_PAIRS)
      fail($sformatf("case %s: %0d tasks and %0d hazard entries do not fit the bench", name, task_count, pair_count));
    path = {"tests/cases/", name, ".tasks.hex"};
    $readmemh(path, task_line, 0, task_count - 1);
    path = {"tests/cases/", name, ".messages.hex"};
    $readmemh(path, message_line, 0, task_count - 1);
    path = {"tests/cases/", name, ".hazards.hex"};
    $readmemh(path, pair_line, 0, (pair_count > 0 ? pair_count : 1) - 1);
    for (int group = 0; group < MAX_GROUPS; group++) begin
      group_first[group] = -1;
      group_size[group] = 0;
    end
    for (int id = 0; id < task_count; id++) begin
      if (task_line[id][107:92] != id[15:0])
        fail($sformatf("case %s: task %0d carries the number %0d", name, id, task_line[id][107:92]));
      if (group_first[group_of(id)] < 0)
        group_first[group_of(id)] = id;
      group_size[group_of(id)]++;
    end
  endtask

  // task table fields
  function automatic logic [127:0] descriptor(input int id);
    return task_line[id][127:0];
  endfunction

  function automatic int carrier_of(input int id);
    return int'(task_line[id][129:128]);
  endfunction

  function automatic int duration_of(input int id);
    return int'(task_line[id][159:144]);
  endfunction

  function automatic int group_of(input int id);
    return int'(task_line[id][167:160]);
  endfunction

  function automatic bit order_only(input int id);
    return task_line[id][168];
  endfunction

  function automatic int pair_base(input int id);
    return int'(task_line[id][191:176]);
  endfunction

  function automatic int pair_total(input int id);
    return int'(task_line[id][199:192]);
  endfunction

  function automatic int model_slots(input int id, input int which);
    return int'(task_line[id][200 + 5 * which +: 5]);
  endfunction

  function automatic int pair_other(input int index);
    return int'(pair_line[index][15:0]);
  endfunction

  function automatic int pair_kind(input int index);
    return int'(pair_line[index][17:16]);
  endfunction

  // descriptor fields
  function automatic int in0_start(input int id);
    return int'(task_line[id][19:0]);
  endfunction

  function automatic int in0_length(input int id);
    return int'(task_line[id][26:20]) + 1;
  endfunction

  function automatic int in1_start(input int id);
    return int'(task_line[id][46:27]);
  endfunction

  function automatic int in1_length(input int id);
    return int'(task_line[id][53:47]) + 1;
  endfunction

  function automatic int out_start(input int id);
    return int'(task_line[id][73:54]);
  endfunction

  function automatic int out_length(input int id);
    return int'(task_line[id][80:74]) + 1;
  endfunction

  function automatic bit in1_used(input int id);
    return task_line[id][81];
  endfunction

  function automatic int type_of(input int id);
    return int'(task_line[id][83:82]);
  endfunction

  function automatic int slots_for(input int granules);
    return (granules + 7) / 8;
  endfunction

  function automatic bit runs_overlap(input int first_a, input int count_a, input int first_b, input int count_b);
    return first_a < first_b + count_b && first_b < first_a + count_a;
  endfunction

endpackage
