module delay_line (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             sample_strobe,
  input  logic [7:0]       sample,
  input  logic [9:0]       sample_count,
  input  logic [11:0]      sample_phase,
  input  logic             history_full,
  output logic             ram_ce,
  output logic             ram_we,
  output logic [7:0]       ram_addr,
  output logic [31:0]      ram_wdata,
  input  logic [31:0]      ram_rdata,
  input  logic [3:0]       chain_enable,
  input  logic [3:0][9:0]  ref_delay,
  input  logic [3:0]       ref_take,
  input  logic [3:0]       ref_waited,
  output logic [3:0][7:0]  ref_sample,
  output logic [3:0]       ref_slip,
  output logic [3:0]       chain_enabled,
  output logic [3:0]       chain_running,
  output logic [3:0]       take_valid,
  output logic [3:0][9:0]  take_count,
  output logic [3:0][11:0] take_phase,
  output logic [3:0]       lost_word,
  input  logic [3:0]       lost_clear,
  output logic [3:0][15:0] lost_count
);

  logic [1:0]  lane;
  logic        word_done;
  logic        pack_clk;
  logic        word_clk;
  logic [23:0] pack;
  logic [31:0] write_word;
  logic        write_pending;
  logic [3:0]  frame_cycle;
  logic        write_due;
  logic [7:0]  stored_words;
  logic [3:0]  read_slot;
  logic [3:0]  read_due;
  logic [7:0]  read_addr;

  logic [3:0][7:0] read_head;

  // packing, four samples a word
  assign lane = sample_count[1:0] - 2'd1;
  assign word_done = sample_strobe & (sample_count[1:0] == 2'd0);

  clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (sample_strobe | rst),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (rst) begin
      pack <= '0;
    end else begin
      case (lane)
        2'd0:    pack[7:0] <= sample;
        2'd1:    pack[15:8] <= sample;
        2'd2:    pack[23:16] <= sample;
        default: pack <= pack;
      endcase
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_done | rst),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // the macro takes its write data straight from this register, which holds
  // until the next word is done, at least 16 cycles later
  always_ff @(posedge word_clk) begin
    if (rst) begin
      write_word <= '0;
    end else begin
      write_word <= {sample, pack};
    end
  end

  assign ram_wdata = write_word;

  // frame: write at cycle 0, then reads for chains 0 to 3 in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 4'd1;
    end
  end

  // a word done in the write cycle itself goes out at once
  assign write_due = (frame_cycle == 4'd0) & (write_pending | word_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      stored_words  <= '0;
    end else begin
      write_pending <= (write_pending | word_done) & ~write_due;
      if (write_due) begin
        stored_words <= stored_words + 8'd1;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_slot
    assign read_slot[c] = (frame_cycle != 4'd0) & (frame_cycle[1:0] == 2'(c + 1));
  end

  // macro inputs
  always_comb begin
    read_addr = '0;
    for (int c = 0; c < 4; c++) begin
      if (read_due[c]) begin
        read_addr = read_head[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce   <= 1'b0;
      ram_we   <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_ce   <= write_due | (|read_due);
      ram_we   <= write_due;
      ram_addr <= write_due ? stored_words : read_addr;
    end
  end

  // per-chain staging
  for (genvar c = 0; c < 4; c++) begin : gen_stage
    logic             enabled;
    logic [9:0]       stage_count;
    logic [11:0]      stage_phase;
    logic             stage_full;
    logic             stage_strobe;
    logic [9:0]       target;
    logic             target_neg;
    logic [9:0]       index;
    logic             index_neg;
    logic [10:0]      index_next;
    logic [9:0]       shown;
    logic             shown_neg;
    logic [9:0]       shown_prev;
    logic             shown_prev_neg;
    logic             locked;
    logic [9:0]       lag;
    logic             skip;
    logic             repeat_one;
    logic [1:0]       step;
    logic [10:0]      advanced;
    logic [6:0]       gap;
    logic [4:0]       run;
    logic [5:0]       space;
    logic [5:0]       space_next;
    logic             running;
    logic             last_low;
    logic             taken;
    logic             boundary;
    logic             empty_slot;
    logic             regular;
    logic             late;
    logic             skip_late;
    logic             repeat_late;
    logic             move;
    logic             lost;
    logic [15:0]      lost_total;
    logic [7:0]       head;
    logic             head_neg;
    logic [7:0]       shown_sample;
    logic             slip;
    logic [2:0]       fill;
    logic [7:0]       ahead;
    logic             flush;
    logic             room;
    logic [7:0]       unwritten;
    logic             available;
    logic             request;
    logic             fetch_1;
    logic             fetch_2;
    logic             zero_1;
    logic             zero_2;
    logic             land;
    logic             loaded;
    logic [3:0]       entry_clk;
    logic [3:0][31:0] entry;
    logic [31:0]      word;

    always_ff @(posedge clk) begin
      if (rst) begin
        enabled <= 1'b0;
      end else begin
        enabled <= chain_enable[c];
      end
    end

    // P and its phase through a stage of the chain's own, the only copy of P
    // that the staging reads
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_count  <= '0;
        stage_phase  <= '0;
        stage_full   <= 1'b0;
        stage_strobe <= 1'b0;
      end else begin
        stage_count  <= sample_count;
        stage_phase  <= sample_phase;
        stage_full   <= history_full;
        stage_strobe <= sample_strobe;
      end
    end

    // target P - D, below sample 0 until P reaches D once
    always_ff @(posedge clk) begin
      if (rst) begin
        target     <= '0;
        target_neg <= 1'b0;
      end else begin
        target     <= stage_count - ref_delay[c];
        target_neg <= ~stage_full & (stage_count < ref_delay[c]);
      end
    end

    // slip rule on L = (P - D) - (q + 1), formed one edge ahead: at the edge
    // that sees a take, shown_prev is what shown is now, and P - D is target
    // plus the staged strobe that comes with a new count
    assign lag = target - shown - 10'd1;

    // the decision of a take that also moves on by a lost word of its run
    // (late) is that of a lag one sample smaller, as if the word had moved the
    // index at its own slot
    always_ff @(posedge clk) begin
      if (rst) begin
        skip        <= 1'b0;
        repeat_one  <= 1'b0;
        skip_late   <= 1'b0;
        repeat_late <= 1'b0;
      end else if (stage_strobe) begin
        skip        <= ~lag[9] & (lag > 10'd1);
        repeat_one  <= lag[9] & (lag < 10'h3fd);
        skip_late   <= ~lag[9] & (lag > 10'd2);
        repeat_late <= lag[9] & (lag < 10'h3fe);
      end else begin
        skip        <= ~lag[9] & (lag > 10'd2);
        repeat_one  <= lag[9] & (lag < 10'h3fe);
        skip_late   <= ~lag[9] & (lag > 10'd3);
        repeat_late <= lag[9] & (lag < 10'h3ff);
      end
    end

    assign step = late ? (repeat_late ? 2'd1 : (skip_late ? 2'd3 : 2'd2))
                       : (repeat_one ? 2'd0 : (skip ? 2'd2 : 2'd1));
    assign advanced = {1'b0, shown_prev} + {9'd0, step};
    assign index_next = {1'b0, index} + 11'd1;

    // the taken sample is shown_prev, because tracking moves index up to the take.
    // a lost word moves the index on by one sample, which is no slip: at the
    // edge after its slot (move), or with the take that ends its run (late)
    always_ff @(posedge clk) begin
      if (rst) begin
        index     <= '0;
        index_neg <= 1'b0;
        locked    <= 1'b0;
        slip      <= 1'b0;
      end else begin
        slip      <= ref_take[c] & (late ? (skip_late | repeat_late) : (skip | repeat_one));
        if (ref_take[c]) begin
          index     <= advanced[9:0];
          index_neg <= shown_prev_neg & ~advanced[10];
          locked    <= 1'b1;
        end else begin
          if (!locked) begin
            index     <= target;
            index_neg <= target_neg;
          end else if (move) begin
            index     <= index_next[9:0];
            index_neg <= index_neg & ~index_next[10];
          end
          // the 16th empty slot unlocks at its own edge, so that a take in
          // the next slot already presents q_0 = P - D
          if (!enabled || !running || (empty_slot && (run == 5'd15))) begin
            locked <= 1'b0;
          end
        end
      end
    end

    // take monitor
    // slot boundaries fall 4, 8 .. 124 edges after the last take. a word that
    // waited in the FIFO (ref_waited) was claimed within 29 slots after a
    // regular empty slot, and only a regular slot raises the wait again. so
    // after a take that waited every empty slot of the run is a lost word, and
    // after one that did not, the empty slot at which space reaches 52 is taken
    // as regular. when the take that ends that run did not wait either, the
    // slot was a lost word: the take moves on by it (late), counts it and
    // leaves space at 52, since the regular slot is still due. a stop or a
    // disable leaves space at 52 as well
    assign boundary = enabled & ~ref_take[c] & (gap[1:0] == 2'd3) & (gap != 7'd127);
    assign empty_slot = boundary & running;
    assign regular = last_low & (space >= 6'd52);
    assign space_next = (space == 6'd63) ? space : space + 6'd1;
    assign late = running & taken & ~ref_waited[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        gap      <= '1;
        run      <= '0;
        space    <= 6'd52;
        running  <= 1'b0;
        last_low <= 1'b0;
        taken    <= 1'b0;
        move     <= 1'b0;
        lost     <= 1'b0;
      end else begin
        move <= empty_slot & ~regular;
        lost <= (empty_slot & ~regular) | (ref_take[c] & late);
        if (ref_take[c]) begin
          gap      <= '0;
          run      <= '0;
          running  <= 1'b1;
          last_low <= ~ref_waited[c];
          taken    <= 1'b0;
          space    <= late ? 6'd52 : space_next;
        end else begin
          if (gap != 7'd127) begin
            gap <= gap + 7'd1;
          end
          if (!enabled) begin
            run     <= '0;
            space   <= 6'd52;
            running <= 1'b0;
          end else if (empty_slot) begin
            run <= run + 5'd1;
            if (run == 5'd15) begin
              running <= 1'b0;
              space   <= 6'd52;
            end else if (regular) begin
              space <= '0;
              taken <= 1'b1;
            end else begin
              space <= space_next;
            end
          end
        end
      end
    end

    // lost words, cleared by any register write
    always_ff @(posedge clk) begin
      if (rst) begin
        lost_total <= '0;
      end else if (lost_clear[c]) begin
        lost_total <= {15'd0, lost};
      end else if (lost & (lost_total != 16'hffff)) begin
        lost_total <= lost_total + 16'd1;
      end
    end

    assign chain_enabled[c] = enabled;
    assign chain_running[c] = running;
    assign take_valid[c] = ref_take[c];
    assign take_count[c] = stage_count;
    assign take_phase[c] = stage_phase;
    assign lost_word[c] = lost;
    assign lost_count[c] = lost_total;

    // presented sample
    assign word = entry[index[3:2]];

    always_ff @(posedge clk) begin
      if (rst) begin
        shown_sample   <= '0;
        shown          <= '0;
        shown_neg      <= 1'b0;
        shown_prev     <= '0;
        shown_prev_neg <= 1'b0;
      end else begin
        shown_sample   <= word[8 * index[1:0] +: 8];
        shown          <= index;
        shown_neg      <= index_neg;
        shown_prev     <= shown;
        shown_prev_neg <= shown_neg;
      end
    end

    // words [head - fill, head) are held; the entry of a word is its index mod 4,
    // and one word is kept behind the index because the first take can step back
    assign ahead = head - index[9:2];
    assign flush = (ahead > 8'(fill));
    assign room = (ahead < 8'd3);

    // a word is written once the write count has passed it
    assign unwritten = head - stored_words;
    assign available = head_neg | (unwritten > 8'd3);
    assign request = read_slot[c] & ~flush & room & available;
    assign read_due[c] = request & ~head_neg;
    assign read_head[c] = head;
    assign land = fetch_2 & ~flush;

    always_ff @(posedge clk) begin
      if (rst) begin
        fetch_1 <= 1'b0;
        fetch_2 <= 1'b0;
        zero_1  <= 1'b0;
        zero_2  <= 1'b0;
      end else begin
        fetch_1 <= request;
        fetch_2 <= fetch_1 & ~flush;
        zero_1  <= head_neg;
        zero_2  <= zero_1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head     <= '0;
        head_neg <= 1'b0;
        fill     <= '0;
      end else if (flush) begin
        head     <= index[9:2];
        head_neg <= index_neg;
        fill     <= '0;
      end else if (land) begin
        head     <= head + 8'd1;
        head_neg <= head_neg & (head != 8'hff);
        if (fill != 3'd4) begin
          fill <= fill + 3'd1;
        end
      end
    end

    // an entry may still load in a flush cycle, which is harmless because the
    // flush empties the held range; keeping flush out of the enable shortens it
    for (genvar e = 0; e < 4; e++) begin : gen_entry
      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    ((fetch_2 & (head[1:0] == 2'(e))) | rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[e])
      );

      logic [31:0] value;

      always_ff @(posedge entry_clk[e]) begin
        if (rst | zero_2) begin
          value <= '0;
        end else begin
          value <= ram_rdata;
        end
      end

      assign entry[e] = value;
    end

    assign ref_sample[c] = shown_sample;
    assign ref_slip[c] = slip;

    // the word of every taken sample must have been in place when it was shown.
    // the simulator gives $past inside a generate loop the first chain's
    // value, so the check reads a register of its own
    logic [1:0] loaded_seen;

    assign loaded = ~flush & (ahead != 8'd0);

    always_ff @(posedge clk) begin
      loaded_seen <= {loaded_seen[0], loaded};
    end

    taken_word_loaded: assert property (
      @(posedge clk) disable iff (rst) ref_take[c] |-> loaded_seen[1]
    );
  end

endmodule
