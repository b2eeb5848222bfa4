// Transaction-level reference model of the Jocote-NCE command engine
package nce_model_pkg;

  // backend operations
  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_DEALLOC = 2'd2;

  // NVMe opcodes
  localparam bit [7:0] OPC_DSM = 8'h09;
  localparam bit [7:0] OPC_COPY = 8'h19;

  // status as {SCT, SC}
  localparam bit [10:0] ST_SUCCESS = 11'h000;
  localparam bit [10:0] ST_INVALID_OPCODE = 11'h001;
  localparam bit [10:0] ST_INVALID_FIELD = 11'h002;
  localparam bit [10:0] ST_DATA_TRANSFER_ERROR = 11'h004;
  localparam bit [10:0] ST_INTERNAL_ERROR = 11'h006;
  localparam bit [10:0] ST_LBA_OUT_OF_RANGE = 11'h080;

  localparam int NUM_TAGS = 128;
  localparam int NUM_SEGS = 64;

  // Two error events closer than this many cycles at the ports may be taken
  // in either order, because the block's internal paths from be_rd_ and
  // be_cpl_ differ in length.
  localparam longint ORDER_WINDOW = 12;

  // Cycles from the later of the list's last beat and the command's last
  // request to the walker's done mark in the merger, besides one cycle per
  // range still to walk. The path is the hm_r port skid, the two-beat
  // realignment, the ring write or its bypass, the walker's entry register,
  // the range check, DONE and the merger's status register, about 9 cycles.
  localparam longint WALK_TOLERANCE = 12;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Chunk states
  localparam int CHUNK_EXPECTED = 0;
  localparam int CHUNK_ISSUED = 1;
  localparam int CHUNK_READ_DONE = 2;
  localparam int CHUNK_ENDED = 3;

  // Deterministic generator (xorshift64*), independent of $urandom
  class nce_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next() >> 11;
      return int'(value % 64'(limit));
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction
  endclass

  // Contents of one 64-byte beat of a logical block
  function automatic bit [511:0] block_beat(bit [31:0] nsid, bit [63:0] lba, int unsigned beat);
    bit [511:0] data;
    bit [31:0] word;
    for (int w = 0; w < 16; w++) begin
      word = lba[31:0] ^ (lba[63:32] * 32'h85EB_CA6B) ^ (nsid * 32'hC2B2_AE35) ^ ((beat * 16 + w) * 32'h9E37_79B9);
      word = word ^ (word >> 16);
      word = word * 32'h7FEB_352D;
      word = word ^ (word >> 15);
      word = word * 32'h846C_A68B;
      word = word ^ (word >> 16);
      data[32*w +: 32] = word;
    end
    return data;
  endfunction

  function automatic bit dnr_of(bit [10:0] status);
    return status == ST_INVALID_OPCODE || status == ST_INVALID_FIELD || status == ST_LBA_OUT_OF_RANGE;
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_READ: return "READ";
      OP_WRITE: return "WRITE";
      OP_DEALLOC: return "DEALLOCATE";
      default: return "OP3";
    endcase
  endfunction

  // Submission entry from its fields
  function automatic bit [511:0] make_entry(bit [7:0] opcode, bit [15:0] cid, bit [31:0] nsid, bit [63:0] prp1,
                                            bit [31:0] cdw10, bit [31:0] cdw11, bit [31:0] cdw12);
    bit [511:0] entry = '0;
    entry[31:0] = {cid, 8'h00, opcode};
    entry[63:32] = nsid;
    entry[255:192] = prp1;
    entry[351:320] = cdw10;
    entry[383:352] = cdw11;
    entry[415:384] = cdw12;
    return entry;
  endfunction

  // Host memory: 64-byte lines and the response each line is read with
  class nce_host_memory;
    bit [511:0] lines[bit [63:0]];
    bit [1:0] responses[bit [63:0]];
    int owners[bit [63:0]];
    longint arrivals[bit [63:0]];

    function bit [511:0] read_line(bit [63:0] line);
      if (lines.exists(line))
        return lines[line];
      return '0;
    endfunction

    function void write_byte(bit [63:0] address, bit [7:0] value);
      bit [63:0] line = address >> 6;
      bit [511:0] data = read_line(line);
      data[8*address[5:0] +: 8] = value;
      lines[line] = data;
    endfunction

    function bit [7:0] read_byte(bit [63:0] address);
      bit [511:0] data = read_line(address >> 6);
      return data[8*address[5:0] +: 8];
    endfunction

    function void write_le(bit [63:0] address, bit [63:0] value, int count);
      for (int i = 0; i < count; i++)
        write_byte(address + 64'(i), value[8*i +: 8]);
    endfunction

    function bit [63:0] read_le(bit [63:0] address, int count);
      bit [63:0] value = '0;
      for (int i = 0; i < count; i++)
        value[8*i +: 8] = read_byte(address + 64'(i));
      return value;
    endfunction

    function void set_response(bit [63:0] address, bit [1:0] response);
      responses[address >> 6] = response;
    endfunction

    function bit [1:0] response(bit [63:0] line);
      if (responses.exists(line))
        return responses[line];
      return 2'd0;
    endfunction

    // Any byte of [address, address + count) on a beat read with SLVERR or DECERR
    function bit bad(bit [63:0] address, int count);
      bit [63:0] first = address >> 6;
      bit [63:0] last = (address + 64'(count) - 1) >> 6;
      for (bit [63:0] line = first; line <= last; line++)
        if (response(line) >= 2)
          return 1;
      return 0;
    endfunction

    function void claim(bit [63:0] address, int count);
      bit [63:0] first = address >> 6;
      bit [63:0] last = (address + 64'(count) - 1) >> 6;
      for (bit [63:0] line = first; line <= last; line++)
        owners[line] = 1;
    endfunction

    function bit claimed(bit [63:0] line);
      return owners.exists(line);
    endfunction

    // A beat of the line seen on the read data port
    function void arrive(bit [63:0] line, longint time_seen);
      arrivals[line] = time_seen;
    endfunction

    // Latest arrival of a line under [address, address + count), or -1
    function longint arrival(bit [63:0] address, int count);
      bit [63:0] first = address >> 6;
      bit [63:0] last = (address + 64'(count) - 1) >> 6;
      longint latest = -1;
      for (bit [63:0] line = first; line <= last; line++)
        if (arrivals.exists(line) && arrivals[line] > latest)
          latest = arrivals[line];
      return latest;
    endfunction
  endclass

  typedef class nce_command;

  // One backend request that the walker issues, and for a Copy its WRITE
  class nce_chunk;
    nce_command command;
    int range_index = 0;
    bit [1:0] op = '0;
    bit [31:0] nsid = '0;
    bit [63:0] lba = '0;
    bit [63:0] destination = '0;
    bit [2:0] nlb = '0;
    int state = 0;
    int tag = -1;
    bit failed = '0;
    bit write_requested = '0;
    int write_beats = 0;
    bit write_data_done = '0;
    int segments_held = 0;

    function new(nce_command command, int range_index, bit [1:0] op, bit [31:0] nsid, bit [63:0] lba,
                 bit [63:0] destination, int blocks);
      this.command = command;
      this.range_index = range_index;
      this.op = op;
      this.nsid = nsid;
      this.lba = lba;
      this.destination = destination;
      this.nlb = 3'(blocks - 1);
      state = CHUNK_EXPECTED;
      tag = -1;
    endfunction

    function string describe();
      return $sformatf("%s nsid %0h lba %0h nlb %0d", op_name(op), nsid, lba, nlb);
    endfunction
  endclass

  class nce_command;
    int index = 0;
    bit [511:0] entry = '0;
    bit [15:0] cid = '0;
    bit [7:0] opcode = '0;
    bit copy = '0;
    bit [31:0] nsid = '0;
    int ranges = 0;
    bit [63:0] list_address = '0;
    bit [63:0] sdlba = '0;
    bit immediate = '0;
    bit [10:0] immediate_status = '0;

    // prediction
    nce_chunk chunks[$];
    int stop_range = 0;
    bit [10:0] stop_status = '0;

    // progress
    int issued = 0;
    bit stopped = '0;
    int outstanding = 0;
    int lowest_failed = 0;
    bit [10:0] error_status[$];
    longint error_time[$];
    longint accept_time = 0;
    longint last_issue_time = 0;
    bit injected = '0;
    longint inject_low = 0;
    longint inject_high = 0;
    longint last_end_time = 0;
    bit last_end_on_cpl = '0;

    // checks held back until the outcome of an injection is known
    bit lenient = '0;
    string deferred[$];

    // outcome
    bit completed = '0;
    bit [10:0] status = '0;
    bit [31:0] dw0 = '0;
    longint complete_time = 0;
    longint latency = 0;

    function string name();
      return $sformatf("%s cid %0h", immediate ? "entry" : (copy ? "Copy" : "DSM"), cid);
    endfunction
  endclass

  class nce_model;
    nce_host_memory memory;
    nce_command by_cid[int];
    nce_command walk_queue[$];
    nce_chunk tag_owner[NUM_TAGS];
    nce_command history[int];
    longint now = 0;
    int commands_accepted = 0;
    int reset_index = 0;

    // counters as the block keeps them since its last core reset
    int unsigned completions = 0;
    int unsigned error_completions = 0;

    // resources seen from outside
    int segments_in_use = 0;
    int segments_peak = 0;
    int tags_in_use = 0;
    int tags_peak = 0;

    // write stream
    int write_tag = -1;

    // injection window
    bit inject_open = '0;
    longint inject_low = 0;
    bit lenient_accept = '0;
    string held_messages[$];

    // After a walker moved to another legal state nothing is judged until the next core reset
    bit absorbing = '0;

    // failures
    int failures = 0;
    int printed = 0;
    bit quiet = '0;

    function new(nce_host_memory memory);
      this.memory = memory;
    endfunction

    function void fail(string message);
      if (absorbing)
        return;
      if (lenient_accept) begin
        held_messages.push_back(message);
        return;
      end
      failures++;
      if (!quiet && printed < 40) begin
        printed++;
        $display("MISMATCH cycle %0d: %s", now, message);
      end
    endfunction

    function void fail_command(nce_command command, string message);
      if (command.lenient)
        command.deferred.push_back(message);
      else
        fail({command.name(), ": ", message});
    endfunction

    // Decode an accepted entry and predict its walk
    function nce_command accept(bit [511:0] entry);
      nce_command command = new();
      bit [31:0] cdw10 = entry[351:320];
      bit [31:0] cdw11 = entry[383:352];
      bit [31:0] cdw12 = entry[415:384];
      command.index = commands_accepted;
      commands_accepted++;
      command.entry = entry;
      command.opcode = entry[7:0];
      command.cid = entry[31:16];
      command.nsid = entry[63:32];
      command.list_address = entry[255:192];
      command.accept_time = now;
      command.stop_range = -1;
      command.lowest_failed = -1;
      command.last_issue_time = now;
      command.lenient = lenient_accept;

      case (command.opcode)
        OPC_DSM: begin
          command.ranges = int'(cdw10[7:0]) + 1;
          if (!cdw11[2]) begin
            command.immediate = 1;
            command.immediate_status = ST_SUCCESS;
          end
        end
        OPC_COPY: begin
          command.copy = 1;
          command.ranges = int'(cdw12[7:0]) + 1;
          command.sdlba = {cdw11, cdw10};
          if (cdw12[11:8] != 0) begin
            command.immediate = 1;
            command.immediate_status = ST_INVALID_FIELD;
          end
        end
        default: begin
          command.immediate = 1;
          command.immediate_status = ST_INVALID_OPCODE;
        end
      endcase

      if (by_cid.exists(int'(command.cid)))
        fail($sformatf("bench reused cid %0h while it is outstanding", command.cid));
      by_cid[int'(command.cid)] = command;
      history[int'(command.cid)] = command;

      if (!command.immediate) begin
        predict(command);
        walk_queue.push_back(command);
        if (inject_open) begin
          command.injected = 1;
          command.inject_low = now;
          command.inject_high = NEVER;
        end
      end
      return command;
    endfunction

    // Chunks of every range up to the first bad range or carry
    function void predict(nce_command command);
      int entry_bytes = command.copy ? 32 : 16;
      bit [65:0] offset = '0;
      for (int k = 0; k < command.ranges; k++) begin
        bit [63:0] address = command.list_address + 64'(k * entry_bytes);
        bit [63:0] slba;
        bit [65:0] blocks;
        bit [65:0] source_end;
        bit [65:0] destination_end;
        bit [65:0] destination_start;
        bit [63:0] source;
        bit [63:0] destination;
        bit [65:0] remaining;

        if (memory.bad(address, entry_bytes)) begin
          command.stop_range = k;
          command.stop_status = ST_DATA_TRANSFER_ERROR;
          return;
        end

        slba = memory.read_le(address + 8, 8);
        if (command.copy)
          blocks = 66'(memory.read_le(address + 16, 2)) + 1;
        else
          blocks = 66'(memory.read_le(address + 4, 4));
        if (blocks == 0)
          continue;

        source_end = 66'(slba) + blocks - 1;
        destination_start = 66'(command.sdlba) + offset;
        destination_end = destination_start + blocks - 1;
        if (source_end[65:64] != 0 || (command.copy && destination_end[65:64] != 0)) begin
          command.stop_range = k;
          command.stop_status = ST_LBA_OUT_OF_RANGE;
          return;
        end

        source = slba;
        destination = destination_start[63:0];
        remaining = blocks;
        while (remaining != 0) begin
          int size = 8 - int'(source[2:0]);
          nce_chunk chunk;
          if (command.copy && 8 - int'(destination[2:0]) < size)
            size = 8 - int'(destination[2:0]);
          if (remaining < 66'(size))
            size = int'(remaining);
          chunk = new(command, k, command.copy ? OP_READ : OP_DEALLOC, command.nsid, source, destination, size);
          command.chunks.push_back(chunk);
          source = source + 64'(size);
          destination = destination + 64'(size);
          remaining = remaining - 66'(size);
        end
        offset = offset + blocks;
      end
    endfunction

    function bit may_stop(nce_command command);
      foreach (command.error_time[i])
        if (command.error_time[i] < now)
          return 1;
      if (command.injected && command.inject_low <= now)
        return 1;
      return 0;
    endfunction

    function void record_error(nce_command command, bit [10:0] status);
      command.error_status.push_back(status);
      command.error_time.push_back(now);
    endfunction

    function void end_chunk(nce_chunk chunk, bit [10:0] status, bit on_cpl);
      nce_command command = chunk.command;
      chunk.state = CHUNK_ENDED;
      tag_owner[chunk.tag] = null;
      tags_in_use--;
      command.outstanding--;
      command.last_end_time = now;
      command.last_end_on_cpl = on_cpl;
      if (status != 0) begin
        chunk.failed = 1;
        record_error(command, status);
        if (command.lowest_failed < 0 || chunk.range_index < command.lowest_failed)
          command.lowest_failed = chunk.range_index;
      end
      if (command.completed)
        fail_command(command, $sformatf("request %s ended after the completion", chunk.describe()));
    endfunction

    // A request seen on be_req_
    function void request(bit [1:0] op, int tag, bit [31:0] nsid, bit [63:0] lba, bit [2:0] nlb);
      if (absorbing)
        return;
      if (op == OP_WRITE) begin
        write_request(tag, nsid, lba, nlb);
        return;
      end
      if (op != OP_READ && op != OP_DEALLOC) begin
        fail($sformatf("request with op %0d", op));
        return;
      end
      if (tag_owner[tag] != null) begin
        fail($sformatf("tag %0d reused while %s of %s is in flight", tag, tag_owner[tag].describe(),
                       tag_owner[tag].command.name()));
        return;
      end

      forever begin
        nce_command command;
        nce_chunk chunk;
        if (walk_queue.size() == 0) begin
          fail($sformatf("%s nsid %0h lba %0h nlb %0d with no command left to walk", op_name(op), nsid, lba, nlb));
          return;
        end
        command = walk_queue[0];
        if (command.issued >= command.chunks.size()) begin
          void'(walk_queue.pop_front());
          continue;
        end
        chunk = command.chunks[command.issued];
        if (chunk.op == op && chunk.nsid == nsid && chunk.lba == lba && chunk.nlb == nlb) begin
          take(command, chunk, tag);
          return;
        end
        if (command.lenient) begin
          nce_chunk stray = new(command, command.ranges, op, nsid, lba, lba, int'(nlb) + 1);
          command.deferred.push_back($sformatf("%s where %s was expected", stray.describe(), chunk.describe()));
          command.chunks.insert(command.issued, stray);
          take(command, stray, tag);
          return;
        end
        if (may_stop(command)) begin
          command.stopped = 1;
          void'(walk_queue.pop_front());
          continue;
        end
        fail($sformatf("%s: got %s, expected %s (chunk %0d of %0d)", command.name(), op_name(op),
                       chunk.describe(), command.issued, command.chunks.size()));
        fail($sformatf("  got nsid %0h lba %0h nlb %0d", nsid, lba, nlb));
        return;
      end
    endfunction

    function void take(nce_command command, nce_chunk chunk, int tag);
      chunk.state = CHUNK_ISSUED;
      chunk.tag = tag;
      tag_owner[tag] = chunk;
      tags_in_use++;
      if (tags_in_use > tags_peak)
        tags_peak = tags_in_use;
      command.issued++;
      command.outstanding++;
      command.last_issue_time = now;
      if (chunk.op == OP_READ) begin
        chunk.segments_held = int'(chunk.nlb) + 1;
        segments_in_use += chunk.segments_held;
        if (segments_in_use > segments_peak)
          segments_peak = segments_in_use;
        // One segment may be freed while its last beats still sit in the
        // write port's output registers, so allow one more from outside.
        if (segments_in_use > NUM_SEGS + 1)
          fail($sformatf("%0d blocks of Copy data held in the block, more than %0d segments", segments_in_use, NUM_SEGS));
      end
      if (command.completed)
        fail_command(command, "request issued after the completion");
    endfunction

    // Null is tested on its own, because both sides of an || on handles may be evaluated
    function bit holds(nce_chunk chunk, int state);
      if (chunk == null)
        return 0;
      return chunk.op == OP_READ && chunk.state == state;
    endfunction

    function void write_request(int tag, bit [31:0] nsid, bit [63:0] lba, bit [2:0] nlb);
      nce_chunk chunk = tag_owner[tag];
      if (!holds(chunk, CHUNK_READ_DONE)) begin
        fail($sformatf("WRITE tag %0d lba %0h with no successful READ of that tag waiting", tag, lba));
        return;
      end
      if (chunk.write_requested)
        fail_command(chunk.command, $sformatf("second WRITE for tag %0d", tag));
      chunk.write_requested = 1;
      if (chunk.nsid != nsid || chunk.destination != lba || chunk.nlb != nlb)
        fail_command(chunk.command, $sformatf("WRITE nsid %0h lba %0h nlb %0d, expected nsid %0h lba %0h nlb %0d",
                                              nsid, lba, nlb, chunk.nsid, chunk.destination, chunk.nlb));
    endfunction

    // End of a READ on be_rd_ (its last beat)
    function void read_end(int tag, bit [10:0] status);
      nce_chunk chunk = tag_owner[tag];
      if (absorbing)
        return;
      if (!holds(chunk, CHUNK_ISSUED)) begin
        fail($sformatf("READ data end for tag %0d that has no READ in flight", tag));
        return;
      end
      if (status != 0) begin
        segments_in_use -= chunk.segments_held;
        chunk.segments_held = 0;
        end_chunk(chunk, status, 0);
      end else begin
        chunk.state = CHUNK_READ_DONE;
      end
    endfunction

    // One beat on be_wr_
    function void write_beat(int tag, bit [511:0] data, bit last);
      nce_chunk chunk;
      int beats;
      if (absorbing)
        return;
      if (write_tag < 0) begin
        chunk = tag_owner[tag];
        if (!holds(chunk, CHUNK_READ_DONE) || chunk.write_data_done) begin
          fail($sformatf("write data for tag %0d with no successful READ of that tag waiting", tag));
          write_tag = last ? -1 : NUM_TAGS;
          return;
        end
        write_tag = tag;
      end else if (write_tag == NUM_TAGS) begin
        if (last)
          write_tag = -1;
        return;
      end else if (tag != write_tag) begin
        fail($sformatf("write beat of tag %0d inside the WRITE of tag %0d", tag, write_tag));
        return;
      end
      chunk = tag_owner[write_tag];
      beats = (int'(chunk.nlb) + 1) * 8;
      if (data != block_beat(chunk.nsid, chunk.lba + 64'(chunk.write_beats / 8), chunk.write_beats % 8))
        fail_command(chunk.command, $sformatf("write data beat %0d of tag %0d (source lba %0h) differs from the read data",
                                              chunk.write_beats, tag, chunk.lba));
      chunk.write_beats++;
      if (chunk.write_beats % 8 == 0 && chunk.segments_held > 0) begin
        chunk.segments_held--;
        segments_in_use--;
      end
      if (last != (chunk.write_beats == beats))
        fail_command(chunk.command, $sformatf("write data of tag %0d: last flag on beat %0d of %0d", tag,
                                              chunk.write_beats, beats));
      if (last || chunk.write_beats == beats) begin
        chunk.write_data_done = 1;
        write_tag = -1;
      end
    endfunction

    // A transfer on be_cpl_
    function void backend_completion(int tag, bit [10:0] status);
      nce_chunk chunk = tag_owner[tag];
      if (absorbing)
        return;
      if (chunk == null) begin
        fail($sformatf("backend completion for free tag %0d", tag));
        return;
      end
      if (chunk.op == OP_READ && !(chunk.write_requested && chunk.write_data_done)) begin
        fail($sformatf("backend completion for tag %0d before its WRITE was sent", tag));
        return;
      end
      end_chunk(chunk, status, 1);
    endfunction

    // The WALK_INJECT write is in flight from inject_begin to inject_end
    function void inject_begin();
      inject_open = 1;
      inject_low = now;
      foreach (by_cid[cid])
        if (!by_cid[cid].immediate) begin
          by_cid[cid].injected = 1;
          by_cid[cid].inject_low = now;
          by_cid[cid].inject_high = NEVER;
        end
    endfunction

    function void inject_end();
      inject_open = 0;
      foreach (by_cid[cid])
        if (by_cid[cid].injected && by_cid[cid].inject_high == NEVER)
          by_cid[cid].inject_high = now;
    endfunction

    // Checks of a lenient command are kept and reported once its injection proves illegal
    function void make_strict(nce_command command);
      command.lenient = 0;
      lenient_accept = 0;
      foreach (command.deferred[i])
        fail({command.name(), ": ", command.deferred[i]});
      command.deferred.delete();
      foreach (held_messages[i])
        fail(held_messages[i]);
      held_messages.delete();
    endfunction

    // A completion seen on cq_
    function void completion(bit [127:0] data);
      bit [31:0] dw0 = data[31:0];
      bit [15:0] cid = data[111:96];
      bit [10:0] status = {data[123:121], data[120:113]};
      bit dnr = data[127];
      nce_command command;

      if (absorbing)
        return;
      if (!by_cid.exists(int'(cid))) begin
        if (history.exists(int'(cid)) && history[int'(cid)].lenient)
          history[int'(cid)].deferred.push_back("completed twice");
        else
          fail($sformatf("completion for cid %0h, which has no command outstanding", cid));
        return;
      end
      command = by_cid[int'(cid)];
      by_cid.delete(int'(cid));
      command.completed = 1;
      command.status = status;
      command.dw0 = dw0;
      command.complete_time = now;
      completions++;
      if (status != 0)
        error_completions++;

      if (data[95:32] != 0 || data[112] || data[126:124] != 0)
        fail_command(command, $sformatf("completion Dwords 1 to 3 carry %h", data[127:32]));
      if (dnr != dnr_of(status))
        fail_command(command, $sformatf("DNR %0d with status %03h", dnr, status));

      if (command.immediate) begin
        if (status != command.immediate_status)
          fail_command(command, $sformatf("status %03h, expected %03h", status, command.immediate_status));
        if (dw0 != 0)
          fail_command(command, $sformatf("DW0 %0h, expected 0", dw0));
        return;
      end

      foreach (walk_queue[i])
        if (walk_queue[i] == command) begin
          if (command.issued < command.chunks.size())
            command.stopped = 1;
          walk_queue.delete(i);
          break;
        end

      if (command.outstanding != 0)
        fail_command(command, $sformatf("completed with %0d requests not ended", command.outstanding));
      if (command.last_end_on_cpl)
        command.latency = now - command.last_end_time;
      else
        command.latency = -1;
      check_status(command, status, dw0);
    endfunction

    function void check_status(nce_command command, bit [10:0] status, bit [31:0] dw0);
      bit [10:0] candidate_status[$];
      longint candidate_low[$];
      longint candidate_high[$];
      bit candidate_optional[$];
      longint first_high = NEVER;
      bit allowed = 0;
      bit walker_error;
      string choices = "";

      foreach (command.error_time[i]) begin
        candidate_status.push_back(command.error_status[i]);
        candidate_low.push_back(command.error_time[i]);
        candidate_high.push_back(command.error_time[i] + ORDER_WINDOW);
        candidate_optional.push_back(0);
      end
      walker_error = !command.stopped && command.issued == command.chunks.size() && command.stop_range >= 0;
      if (walker_error) begin
        // The walker's own error counts when its done mark reaches the merger, after
        // the list's last beat and after the ranges behind the last request are walked.
        int entry_bytes = command.copy ? 32 : 16;
        longint list_end = memory.arrival(command.list_address, command.ranges * entry_bytes);
        candidate_status.push_back(command.stop_status);
        if (list_end < command.accept_time)
          list_end = command.accept_time;
        candidate_low.push_back(list_end);
        if (command.issued == 0) begin
          candidate_high.push_back(now);
        end else begin
          int walked = command.chunks[command.issued - 1].range_index;
          int remaining = command.ranges - 1 - walked;
          longint start = list_end > command.last_issue_time ? list_end : command.last_issue_time;
          if (remaining < 0)
            remaining = 0;
          candidate_high.push_back(start + longint'(remaining) + WALK_TOLERANCE);
        end
        candidate_optional.push_back(0);
      end
      if (command.injected) begin
        candidate_status.push_back(ST_INTERNAL_ERROR);
        candidate_low.push_back(command.inject_low > command.accept_time ? command.inject_low : command.accept_time);
        candidate_high.push_back(command.inject_high == NEVER ? NEVER : command.inject_high + ORDER_WINDOW);
        candidate_optional.push_back(1);
      end

      foreach (candidate_status[i])
        if (!candidate_optional[i] && candidate_high[i] < first_high)
          first_high = candidate_high[i];

      if (status == ST_SUCCESS) begin
        foreach (candidate_status[i])
          if (!candidate_optional[i])
            fail_command(command, $sformatf("success, but error %03h was due", candidate_status[i]));
        if (command.stopped || command.issued != command.chunks.size())
          fail_command(command, $sformatf("success after %0d of %0d requests", command.issued, command.chunks.size()));
        if (dw0 != 0)
          fail_command(command, $sformatf("DW0 %0h on success", dw0));
        return;
      end

      foreach (candidate_status[i]) begin
        choices = {choices, $sformatf(" %03h (cycles %0d to %0d)", candidate_status[i], candidate_low[i],
                                      candidate_high[i])};
        if (candidate_status[i] == status && candidate_low[i] <= first_high)
          allowed = 1;
      end
      if (!allowed)
        fail_command(command, $sformatf("status %03h, expected the first error in time of {%s }", status, choices));

      if (command.copy) begin
        int partial = -1;
        int expected;
        if (command.issued < command.chunks.size())
          partial = command.chunks[command.issued].range_index;
        else if (command.stop_range >= 0)
          partial = command.stop_range;
        expected = partial;
        if (command.lowest_failed >= 0 && (expected < 0 || command.lowest_failed < expected))
          expected = command.lowest_failed;
        if (expected >= 0) begin
          if (dw0 != 32'(expected))
            fail_command(command, $sformatf("DW0 %0d, expected %0d", dw0, expected));
        end else if (dw0 != 0 && dw0 != 32'(command.ranges)) begin
          fail_command(command, $sformatf("DW0 %0d with every range copied, expected 0 or %0d", dw0, command.ranges));
        end
      end else if (dw0 != 0) begin
        fail_command(command, $sformatf("DW0 %0h for a DSM", dw0));
      end
    endfunction

    // Core reset: everything in flight is dropped without a completion
    function void core_reset();
      foreach (by_cid[cid])
        by_cid[cid].lenient = 1;
      by_cid.delete();
      walk_queue.delete();
      absorbing = 0;
      foreach (tag_owner[i])
        tag_owner[i] = null;
      segments_in_use = 0;
      tags_in_use = 0;
      completions = 0;
      error_completions = 0;
      write_tag = -1;
      inject_open = 0;
      reset_index = commands_accepted;
    endfunction

    // A command given up by the bench (its walker was moved to another legal state)
    function void abandon(nce_command command);
      command.lenient = 1;
      command.deferred.delete();
      held_messages.delete();
      lenient_accept = 0;
      absorbing = 1;
    endfunction

    function int outstanding();
      return by_cid.num();
    endfunction

    // An entry not taken yet reads as a command that never completes
    function nce_command lookup(bit [15:0] cid);
      nce_command missing;
      if (history.exists(int'(cid)))
        return history[int'(cid)];
      missing = new();
      missing.issued = -1;
      missing.complete_time = NEVER;
      missing.latency = -1;
      return missing;
    endfunction

    function bit accepted(bit [15:0] cid);
      return history.exists(int'(cid));
    endfunction

    function string pending_list();
      string text = "";
      foreach (by_cid[cid])
        text = {text, $sformatf(" %0h(%0d/%0d issued, %0d open)", cid, by_cid[cid].issued,
                                by_cid[cid].chunks.size(), by_cid[cid].outstanding)};
      return text;
    endfunction
  endclass

  // Hand-worked cases from the interface description
  function automatic int model_self_test();
    nce_host_memory memory = new();
    nce_model model = new(memory);
    nce_command command;
    int errors = 0;
    bit [63:0] expected_lba[$];
    int expected_blocks[$];
    bit [63:0] expected_destination[$];
    model.quiet = 1;

    // DSM range SLBA 13, 20 blocks
    memory.write_le(64'h1000 + 4, 20, 4);
    memory.write_le(64'h1000 + 8, 13, 8);
    command = model.accept(make_entry(OPC_DSM, 16'h1, 1, 64'h1000, 0, 32'h4, 0));
    expected_lba = '{13, 16, 24, 32};
    expected_blocks = '{3, 8, 8, 1};
    if (command.chunks.size() != 4)
      errors++;
    foreach (command.chunks[i])
      if (i < 4 && (command.chunks[i].lba != expected_lba[i] || int'(command.chunks[i].nlb) + 1 != expected_blocks[i]))
        errors++;

    // Copy range SLBA 6, 5 blocks, destination 100: 6->100 (2), 8->102 (2), 10->104 (1)
    memory.write_le(64'h2000 + 8, 6, 8);
    memory.write_le(64'h2000 + 16, 4, 2);
    command = model.accept(make_entry(OPC_COPY, 16'h2, 1, 64'h2000, 100, 0, 0));
    expected_lba = '{6, 8, 10};
    expected_destination = '{100, 102, 104};
    expected_blocks = '{2, 2, 1};
    if (command.chunks.size() != 3)
      errors++;
    foreach (command.chunks[i])
      if (i < 3 && (command.chunks[i].lba != expected_lba[i] || command.chunks[i].destination != expected_destination[i]
                    || int'(command.chunks[i].nlb) + 1 != expected_blocks[i]))
        errors++;

    // DSM ending exactly at 2^64-1, then one past it
    memory.write_le(64'h3000 + 4, 5, 4);
    memory.write_le(64'h3000 + 8, 64'hFFFF_FFFF_FFFF_FFFB, 8);
    memory.write_le(64'h3010 + 4, 6, 4);
    memory.write_le(64'h3010 + 8, 64'hFFFF_FFFF_FFFF_FFFB, 8);
    command = model.accept(make_entry(OPC_DSM, 16'h3, 1, 64'h3000, 1, 32'h4, 0));
    if (command.chunks.size() != 1 || command.chunks[0].lba != 64'hFFFF_FFFF_FFFF_FFFB || command.chunks[0].nlb != 4
        || command.stop_range != 1 || command.stop_status != ST_LBA_OUT_OF_RANGE)
      errors++;

    // Copy destination that reaches 2^64 at its second range
    memory.write_le(64'h4000 + 8, 64'h10, 8);
    memory.write_le(64'h4000 + 16, 1, 2);
    memory.write_le(64'h4020 + 8, 64'h20, 8);
    memory.write_le(64'h4020 + 16, 0, 2);
    command = model.accept(make_entry(OPC_COPY, 16'h4, 1, 64'h4000, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 1));
    if (command.chunks.size() != 1 || command.chunks[0].destination != 64'hFFFF_FFFF_FFFF_FFFE
        || command.stop_range != 1 || command.stop_status != ST_LBA_OUT_OF_RANGE)
      errors++;

    // Zero-length DSM ranges, and a bad beat under the fifth range
    memory.write_le(64'h5000 + 4, 0, 4);
    memory.write_le(64'h5010 + 4, 0, 4);
    memory.write_le(64'h5020 + 4, 1, 4);
    memory.write_le(64'h5020 + 8, 64'h100, 8);
    memory.write_le(64'h5030 + 4, 0, 4);
    memory.write_le(64'h5040 + 4, 1, 4);
    memory.set_response(64'h5040, 2'd3);
    command = model.accept(make_entry(OPC_DSM, 16'h5, 1, 64'h5000, 4, 32'h4, 0));
    if (command.chunks.size() != 1 || command.chunks[0].lba != 64'h100 || command.stop_range != 4
        || command.stop_status != ST_DATA_TRANSFER_ERROR)
      errors++;

    // Copy DW0: range 5 fails first, range 2 later
    model = new(memory);
    model.quiet = 1;
    for (int k = 0; k < 8; k++) begin
      memory.write_le(64'h6000 + 64'(32 * k) + 8, 64'(8 * k), 8);
      memory.write_le(64'h6000 + 64'(32 * k) + 16, 3, 2);
    end
    command = model.accept(make_entry(OPC_COPY, 16'h6, 1, 64'h6000, 64, 0, 7));
    for (int i = 0; i < 6; i++) begin
      nce_chunk chunk = command.chunks[i];
      model.now = 10 + i;
      model.request(OP_READ, i, 1, chunk.lba, chunk.nlb);
    end
    model.now = 20;
    model.read_end(5, 11'h281);
    for (int i = 0; i < 5; i++)
      if (i != 2) begin
        model.read_end(i, 0);
        model.write_request(i, 1, command.chunks[i].destination, command.chunks[i].nlb);
        for (int b = 0; b < 32; b++)
          model.write_beat(i, block_beat(1, command.chunks[i].lba + 64'(b / 8), b % 8), b == 31);
        model.backend_completion(i, 0);
      end
    model.now = 60;
    model.read_end(2, 11'h282);
    model.now = 70;
    model.completion({1'b0, 3'd0, 3'd2, 8'h81, 1'b0, 16'h6, 64'd0, 32'd2});
    model.completion({1'b0, 3'd0, 3'd2, 8'h81, 1'b0, 16'h6, 64'd0, 32'd2});
    if (model.failures != 1)
      errors++;
    return errors;
  endfunction

endpackage
