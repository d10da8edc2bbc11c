module gcu_tb_smem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smem_rd_req_valid,
  input  logic [17:4]  smem_rd_req_addr,
  output logic         smem_rd_req_ready,
  output logic         smem_rd_rsp_valid,
  output logic [127:0] smem_rd_rsp_data,
  input  logic         smem_wr_valid,
  output logic         smem_wr_ready
);
  import gcu_ref::*;

  typedef struct {
    int address;
    longint due;
  } read_t;

  // settings, written by the test
  int read_ready_percent;
  int read_latency_min;
  int read_latency_max;
  int write_ready_percent;
  int write_burst_max;
  int write_low_cycles;
  bit write_hold_low;
  bit write_follows;
  longint unsigned prng;

  read_t reads [$];
  int burst;
  longint cycle;
  logic read_ready;
  logic answer;
  logic write_ready;

  assign smem_rd_req_ready = read_ready & rst_n;
  assign smem_rd_rsp_valid = answer & rst_n;
  // ready only while a write is offered, when write_follows is set
  assign smem_wr_ready = (write_follows ? smem_wr_valid : write_ready) & rst_n;

  initial begin
    read_ready_percent = 100;
    read_latency_min = 1;
    read_latency_max = 1;
    write_ready_percent = 100;
    write_burst_max = 1;
    write_low_cycles = 0;
    write_hold_low = 1'b0;
    write_follows = 1'b0;
    prng = 64'd11;
    burst = 0;
    cycle = 0;
    read_ready = 1'b0;
    answer = 1'b0;
    write_ready = 1'b0;
    smem_rd_rsp_data = '0;
  end

  function automatic int unsigned random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [127:0] group(int address);
    logic [127:0] data;
    for (int k = 0; k < 4; k++)
      data[32 * k +: 32] = index_word(address + 4 * k);
    return data;
  endfunction

  always @(posedge clk) begin
    read_t entry;
    cycle++;
    if (!rst_n) begin
      reads.delete();
      burst = 0;
      read_ready <= 1'b0;
      answer <= 1'b0;
      write_ready <= 1'b0;
    end else begin

      // index reads, answered in order
      if (smem_rd_req_valid && smem_rd_req_ready) begin
        entry.address = {smem_rd_req_addr, 4'd0};
        entry.due = cycle + read_latency_min - 1
                    + longint'(random32() % (read_latency_max - read_latency_min + 1));
        reads.push_back(entry);
      end
      if (reads.size() > 0 && reads[0].due <= cycle) begin
        answer <= 1'b1;
        smem_rd_rsp_data <= group(reads[0].address);
        void'(reads.pop_front());
      end else begin
        answer <= 1'b0;
        smem_rd_rsp_data <= {random32(), random32(), random32(), random32()};
      end
      read_ready <= chance(read_ready_percent);

      // write port ready, with low bursts
      if (write_low_cycles > 0) begin
        write_low_cycles--;
        write_ready <= 1'b0;
      end else if (write_hold_low) begin
        write_ready <= 1'b0;
      end else if (burst > 0) begin
        burst--;
        write_ready <= 1'b0;
      end else if (!chance(write_ready_percent)) begin
        burst = int'(random32() % write_burst_max);
        write_ready <= 1'b0;
      end else begin
        write_ready <= 1'b1;
      end
    end
  end

endmodule
