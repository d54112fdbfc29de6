// The loop engine writes records into the active result bank while software reads the other
// one. A rising edge of epoch_strobe is latched, and the banks swap in the first cycle in which
// no record is open, which also counts the epoch and raises irq. A record of a channel that the
// active bank already holds swaps the banks early, in the free cycle before its first word, if
// the bank is at least 112,000 cycles old, and the next strobe edge then swaps nothing. In a
// younger bank that record is dropped instead. AXI reads wait for a cycle in which their bank is
// not written and finish from the bank chosen when they were accepted.
module result_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        axi_edge,
  input  logic        epoch_strobe,
  output logic        irq,
  input  logic        record_write,
  input  logic [8:0]  record_address,
  input  logic [31:0] record_data,
  input  logic        record_open,
  input  logic        record_repeat,
  output logic        strobe_absorbed,
  output logic [15:0] epoch_count,
  output logic        read_bank,
  output logic        result_overrun,
  output logic        early_swap,
  output logic        record_dropped,
  input  logic        clear_irq,
  input  logic        clear_overrun,
  input  logic        clear_early_swap,
  input  logic        clear_record_dropped,
  input  logic        read_request,
  input  logic        read_request_bank,
  input  logic [8:0]  read_request_address,
  output logic        read_done,
  output logic [31:0] read_data
);

  localparam int AGE_LIMIT = 112000;

  logic        strobe_in;
  logic        strobe_last;
  logic        strobe_rise;
  logic        strobe_request;
  logic        swap_request;
  logic        swap_pending;
  logic        swap;
  logic        early;
  logic        drop;
  logic        dropping;
  logic [16:0] bank_age;
  logic        bank_aged;
  logic        read_conflict;
  logic        read_issue;
  logic [2:0]  read_stage;
  logic [1:0]  bank_select;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [31:0] write_data;
  logic [31:0] bank_read_data [2];
  logic [31:0] bank_data [2];
  logic        swap_clk;
  logic        read_clk;

  // epoch strobe edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_in <= 1'b0;
      strobe_last <= 1'b0;
    end else begin
      strobe_in <= epoch_strobe;
      strobe_last <= strobe_in;
    end
  end

  assign strobe_rise = strobe_in && !strobe_last;

  // bank swap
  // A repeated record only asks in the free cycle before its first word, and a
  // strobe swap waiting for that cycle is made in its place. A repeated record
  // that gets no swap is dropped.
  assign strobe_request = strobe_rise && !strobe_absorbed;
  assign swap_request = swap_pending || strobe_request;
  assign swap = (swap_request || (record_repeat && bank_aged)) && !record_open;
  assign early = swap && !swap_request;
  assign drop = record_repeat && !swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= swap_request && record_open;
    end
  end

  // The gate is also open in reset, so that both registers take their reset at a clock edge.
  clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (swap || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      epoch_count <= 16'd0;
    end else begin
      read_bank <= !read_bank;
      epoch_count <= epoch_count + 16'd1;
    end
  end

  // bank age
  // A swap restarts the count at 1 because the age counts from the swap's own
  // cycle. The count stops at the limit, and the flag is set with the last
  // step so that the swap decision reads a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_age <= 17'd0;
      bank_aged <= 1'b0;
    end else if (swap) begin
      bank_age <= 17'd1;
      bank_aged <= 1'b0;
    end else if (!bank_aged) begin
      bank_age <= bank_age + 17'd1;
      bank_aged <= bank_age == 17'(AGE_LIMIT - 1);
    end
  end

  // dropped record
  // The decision falls in the free cycle and holds over the record's words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (!record_open) begin
      dropping <= drop;
    end
  end

  // strobe edge taken by an early swap
  // An edge in the cycle of an early swap can only be the one that an earlier
  // early swap absorbs, so the flag stays set for the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_absorbed <= 1'b0;
    end else if (early) begin
      strobe_absorbed <= 1'b1;
    end else if (strobe_rise) begin
      strobe_absorbed <= 1'b0;
    end
  end

  // interrupt and sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
      result_overrun <= 1'b0;
      early_swap <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      if (swap) begin
        irq <= 1'b1;
      end else if (clear_irq) begin
        irq <= 1'b0;
      end
      if (swap && irq) begin
        result_overrun <= 1'b1;
      end else if (clear_overrun) begin
        result_overrun <= 1'b0;
      end
      if (early) begin
        early_swap <= 1'b1;
      end else if (clear_early_swap) begin
        early_swap <= 1'b0;
      end
      if (drop) begin
        record_dropped <= 1'b1;
      end else if (clear_record_dropped) begin
        record_dropped <= 1'b0;
      end
    end
  end

  // read scheduling
  assign read_conflict = record_write && read_request_bank != read_bank;
  assign read_issue = read_request && read_stage == 3'd0 && !read_done && !read_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'd0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
    end
  end

  // The AXI slave reads the done flag as data in several flops, so it is
  // reset with the slave and never falls at the core reset's assertion.
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_done <= 1'b0;
    end else if (read_stage[2]) begin
      read_done <= 1'b1;
    end else if (axi_edge) begin
      read_done <= 1'b0;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data[read_request_bank];
  end

  // SRAM input registers
  always_ff @(posedge clk) begin
    write_data <= record_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_written;
    logic bank_read;

    assign bank_written = record_write && !dropping && read_bank != 1'(b);
    assign bank_read = read_issue && read_request_bank == 1'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_select[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_select[b] <= bank_written || bank_read;
        bank_write[b] <= bank_written;
      end
    end

    always_ff @(posedge clk) begin
      bank_address[b] <= bank_written ? record_address : read_request_address;
    end

    // read data straight into a register beside the macro
    always_ff @(posedge clk) begin
      bank_data[b] <= bank_read_data[b];
    end
  end

  sram_512x32 u_bank0 (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .write_mask ('1),
    .read_data  (bank_read_data[0])
  );

  sram_512x32 u_bank1 (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .write_mask ('1),
    .read_data  (bank_read_data[1])
  );

endmodule
