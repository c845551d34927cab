// DCOH side of the command and completion channels
module sfg_dcoh_model
  import sfg_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic                  cmd_op,
  input  logic [TID_W-1:0]      cmd_tid,
  input  logic [TEE_W-1:0]      cmd_tee,
  input  logic [ADDR_W-1:0]     cmd_addr,

  output logic                  cmp_valid,
  input  logic                  cmp_ready,
  output logic [TID_W-1:0]      cmp_tid,
  output logic [STATUS_W-1:0]   cmp_status,
  output logic [TEE_W-1:0]      cmp_tee,
  output logic [ADDR_LOW_W-1:0] cmp_addr_low
);

  typedef struct {
    logic [TID_W-1:0]      tid;
    logic [STATUS_W-1:0]   status;
    logic [TEE_W-1:0]      tee;
    logic [ADDR_LOW_W-1:0] addr_low;
    logic [ADDR_W-1:0]     addr;
    longint unsigned       due;
    bit                    held;
  } completion_t;

  // Policy, set by the tests
  int unsigned latency_min = 48;
  int unsigned latency_max = 48;
  int unsigned ready_percent = 100;
  bit ready_block = 0;
  logic [15:0] ready_pattern = '1;
  int unsigned ready_pattern_length = 0;
  bit hold = 0;
  bit idle_noise = 1;

  longint unsigned cycle = 0;
  completion_t scheduled[$];
  completion_t injected[$];
  bit busy = 0;

  // Test controls
  function automatic void release_all();
    foreach (scheduled[index]) begin
      if (scheduled[index].held) begin
        scheduled[index].held = 0;
        scheduled[index].due = cycle + 1;
      end
    end
  endfunction

  function automatic int release_line(input logic [ADDR_W-1:0] addr, input longint unsigned due);
    foreach (scheduled[index]) begin
      if (scheduled[index].held && scheduled[index].addr == addr) begin
        scheduled[index].held = 0;
        scheduled[index].due = due;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int held_count();
    int count = 0;
    foreach (scheduled[index])
      count += int'(scheduled[index].held);
    return count;
  endfunction

  function automatic void inject(input logic [TID_W-1:0] tid, input logic [STATUS_W-1:0] status,
                                 input logic [TEE_W-1:0] tee, input logic [ADDR_LOW_W-1:0] addr_low);
    injected.push_back('{tid: tid, status: status, tee: tee, addr_low: addr_low, addr: '0, due: 0, held: 0});
  endfunction

  // Corrupt the next scheduled completion of a line
  function automatic int corrupt_line(input logic [ADDR_W-1:0] addr, input logic [STATUS_W-1:0] status,
                                      input logic [TEE_W-1:0] tee_flip, input logic [ADDR_LOW_W-1:0] low_flip);
    foreach (scheduled[index]) begin
      if (scheduled[index].addr == addr) begin
        scheduled[index].status = status;
        scheduled[index].tee ^= tee_flip;
        scheduled[index].addr_low ^= low_flip;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int next_due();
    int best = -1;
    foreach (scheduled[index]) begin
      if (!scheduled[index].held && scheduled[index].due <= cycle + 1
          && (best < 0 || scheduled[index].due < scheduled[best].due))
        best = index;
    end
    return best;
  endfunction

  initial begin
    cmd_ready = 1'b0;
    cmp_valid = 1'b0;
    cmp_tid = '0;
    cmp_status = '0;
    cmp_tee = '0;
    cmp_addr_low = '0;
  end

  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      scheduled.delete();
      injected.delete();
      busy = 0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        int unsigned delay;
        delay = latency_min + $urandom_range(latency_max - latency_min);
        scheduled.push_back('{tid: cmd_tid, status: CMP_OK, tee: cmd_tee, addr_low: cmd_addr[ADDR_LOW_W-1:0],
                              addr: cmd_addr, due: cycle + delay, held: hold});
      end
      if (cmp_valid && cmp_ready)
        busy = 0;
    end

    // Next completion
    if (core_rst_n && !busy) begin
      completion_t next;
      int index;
      index = next_due();
      if (injected.size() > 0) begin
        next = injected.pop_front();
        busy = 1;
      end else if (index >= 0) begin
        next = scheduled[index];
        scheduled.delete(index);
        busy = 1;
      end
      if (busy) begin
        cmp_valid <= 1'b1;
        cmp_tid <= next.tid;
        cmp_status <= next.status;
        cmp_tee <= next.tee;
        cmp_addr_low <= next.addr_low;
      end
    end
    if (!busy) begin
      cmp_valid <= 1'b0;
      cmp_tid <= idle_noise ? TID_W'($urandom) : '0;
      cmp_status <= idle_noise ? STATUS_W'($urandom) : '0;
      cmp_tee <= idle_noise ? TEE_W'($urandom) : '0;
      cmp_addr_low <= idle_noise ? ADDR_LOW_W'($urandom) : '0;
    end

    // Repeating cmd_ready pattern, bit 0 first
    cmd_ready <= core_rst_n && !ready_block && ($urandom_range(99) < ready_percent)
                 && (ready_pattern_length == 0 || ready_pattern[cycle % ready_pattern_length]);
  end

endmodule
