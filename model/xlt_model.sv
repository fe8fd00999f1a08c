// Reference model of the translator as its pins and registers show it.
package xlt_model;

  // TABLES
  localparam int VPDIR = 0;
  localparam int VPCTX = 1;
  localparam int VCDIR = 2;
  localparam int VCCTX = 3;
  localparam int LEAF = 4;
  localparam int LINK = 5;
  localparam int CBUF = 6;

  localparam int WALK_LIMIT = 512;

  // COUNTERS, by register address less 0x10
  localparam int CNT_CELLS = 0;
  localparam int CNT_HEC = 1;
  localparam int CNT_MISS = 2;
  localparam int CNT_WALK = 3;
  localparam int CNT_COPY_A = 4;
  localparam int CNT_COPY_B = 5;
  localparam int CNT_DISCARD = 6;
  localparam int CNT_ABORT = 7;
  localparam int COUNTERS = 8;

  function automatic int table_words(int number);
    return (number == VCCTX || number == CBUF) ? 1024 : 512;
  endfunction

  function automatic bit table_is_wide(int number);
    return number == VPDIR || number == VCDIR || number == LEAF || number == CBUF;
  endfunction

  function automatic bit [7:0] hec_of(bit [31:0] header);
    bit [7:0] crc;
    bit feedback;
    crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc ^ 8'h55;
  endfunction

  function automatic int popcount_below(bit [31:0] bitmap, bit [4:0] position);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      if (i < position && bitmap[i])
        count++;
    return count;
  endfunction

  // One copy as it must leave an egress port
  class xlt_copy;
    int unsigned cell_id;
    int index;                    // position in the leaf list
    bit [2:0] queue;              // {port, tag}
    bit [7:0] data [53];
    bit has_alternative;          // the header may also come from a rewritten entry
    bit [7:0] alternative [53];
    bit optional;                 // a reset may discard it
    real done_ns;                 // when its cell was complete at the ingress pins

    function new();
      cell_id = 0;
      index = 0;
      queue = 0;
      has_alternative = 0;
      optional = 0;
      done_ns = 0.0;
      foreach (data[i]) data[i] = 0;
      foreach (alternative[i]) alternative[i] = 0;
    endfunction

    function bit same_as(bit [7:0] seen [53]);
      bit same;
      bit same_alternative;
      same = 1;
      same_alternative = has_alternative;
      for (int i = 0; i < 53; i++) begin
        if (seen[i] != data[i])
          same = 0;
        if (seen[i] != alternative[i])
          same_alternative = 0;
      end
      return same || same_alternative;
    endfunction
  endclass

  // What the chip does with one cell
  class xlt_result;
    bit hec_error;
    bit miss;
    bit walk_error;
    string reason;                // why it missed
    string fault;                 // the lookup read a word the host never wrote
    xlt_copy copies[$];

    function new();
      hec_error = 0;
      miss = 0;
      walk_error = 0;
      reason = "";
      fault = "";
      copies = {};
    endfunction

    function int copies_on(int port);
      int count;
      count = 0;
      foreach (copies[i])
        if (copies[i].queue[2] == port)
          count++;
      return count;
    endfunction
  endclass

  class xlt_model;
    bit [63:0] memory [7][1024];
    bit written [7][1024];
    longint low [COUNTERS];       // least value each counter may read
    longint high [COUNTERS];      // greatest value, wider after a reset in traffic
    bit [1:0] discarding;         // CTRL.EGA_RST and EGB_RST: that port's copies are discarded

    function new();
      for (int t = 0; t < 7; t++)
        for (int a = 0; a < 1024; a++) begin
          memory[t][a] = 0;
          written[t][a] = 0;
        end
      discarding = 2'b00;
      clear_counts();
    endfunction

    // The tables as they stand, for cells whose lookup read them before the host changed them
    function xlt_model tables_now();
      xlt_model copy;
      copy = new();
      copy.memory = memory;
      copy.written = written;
      return copy;
    endfunction

    function void clear_counts();
      for (int i = 0; i < COUNTERS; i++) begin
        low[i] = 0;
        high[i] = 0;
      end
    endfunction

    function void forget_tables();
      for (int t = 0; t < 7; t++)
        for (int a = 0; a < 1024; a++)
          written[t][a] = 0;
    endfunction

    function void store(int number, int address, bit [63:0] value);
      int words;
      words = table_words(number);
      memory[number][address % words] = table_is_wide(number) ? value : {32'h0, value[31:0]};
      written[number][address % words] = 1;
    endfunction

    function bit [63:0] fetch(int number, int address, xlt_result result);
      if (!written[number][address] && result.fault == "")
        $sformat(result.fault, "table %0d word %0d was never written", number, address);
      return memory[number][address];
    endfunction

    // The copy that a cell and a header give
    function xlt_copy make_copy(bit [7:0] octets [53], int unsigned id, int index, bit [2:0] queue,
                                bit [11:0] vpi, bit [15:0] vci);
      xlt_copy copy;
      bit [31:0] header;
      copy = new();
      copy.cell_id = id;
      copy.index = index;
      copy.queue = queue;
      header = {vpi, vci, octets[3][3:0]};
      copy.data[0] = header[31:24];
      copy.data[1] = header[23:16];
      copy.data[2] = header[15:8];
      copy.data[3] = header[7:0];
      copy.data[4] = hec_of(header);
      for (int i = 5; i < 53; i++)
        copy.data[i] = octets[i];
      return copy;
    endfunction

    function void walk(xlt_result result, bit [7:0] octets [53], int unsigned id, bit [8:0] head,
                       bit keep_vci, bit [15:0] vci);
      bit [8:0] pointer;
      bit [63:0] leaf;
      pointer = head;
      for (int count = 1; count <= WALK_LIMIT; count++) begin
        leaf = fetch(LEAF, pointer, result);
        result.copies.push_back(make_copy(octets, id, count - 1, leaf[62:60], leaf[59:48],
                                          keep_vci ? vci : leaf[47:32]));
        if (leaf[63])
          return;
        pointer = leaf[8:0];
      end
      result.walk_error = 1;
    endfunction

    // Lookup and replication of one whole cell from the ingress tributary tag
    function xlt_result translate(bit [1:0] tag, bit [7:0] octets [53], int unsigned id);
      xlt_result result;
      bit [11:0] vpi;
      bit [15:0] vci;
      bit [63:0] directory;
      bit [31:0] context_word;
      bit [8:0] address;
      bit [9:0] vc_address;
      bit [11:0] size;

      result = new();
      vpi = {octets[0], octets[1][7:4]};
      vci = {octets[1][3:0], octets[2], octets[3][7:4]};
      if (octets[4] != hec_of({octets[0], octets[1], octets[2], octets[3]})) begin
        result.hec_error = 1;
        return result;
      end

      directory = fetch(VPDIR, {tag, vpi[11:5]}, result);
      if (!directory[vpi[4:0]]) begin
        result.miss = 1;
        result.reason = "VPI bitmap";
        return result;
      end
      address = directory[40:32] + popcount_below(directory[31:0], vpi[4:0]);
      context_word = fetch(VPCTX, address, result);

      if (context_word[31]) begin
        if (context_word[30])
          result.copies.push_back(make_copy(octets, id, 0, context_word[29:27], context_word[11:0], vci));
        else
          walk(result, octets, id, context_word[8:0], 1, vci);
        return result;
      end

      size = context_word[20:9];
      if ({1'b0, vci[15:5]} >= size) begin
        result.miss = 1;
        result.reason = "VC directory size";
        return result;
      end
      address = context_word[8:0] + vci[13:5];
      directory = fetch(VCDIR, address, result);
      if (!directory[vci[4:0]]) begin
        result.miss = 1;
        result.reason = "VCI bitmap";
        return result;
      end
      vc_address = directory[41:32] + popcount_below(directory[31:0], vci[4:0]);
      context_word = fetch(VCCTX, vc_address, result);
      if (context_word[31])
        result.copies.push_back(make_copy(octets, id, 0, context_word[30:28], context_word[27:16],
                                          context_word[15:0]));
      else
        walk(result, octets, id, context_word[8:0], 0, vci);
      return result;
    endfunction

    // Addresses a connection's words take, for rewriting them in place
    function int vc_directory_address(bit [1:0] tag, bit [11:0] vpi, bit [15:0] vci);
      bit [63:0] directory;
      bit [31:0] context_word;
      bit [8:0] address;
      directory = memory[VPDIR][{tag, vpi[11:5]}];
      address = directory[40:32] + popcount_below(directory[31:0], vpi[4:0]);
      context_word = memory[VPCTX][address];
      address = context_word[8:0] + vci[13:5];
      return address;
    endfunction

    function int vc_context_address(bit [1:0] tag, bit [11:0] vpi, bit [15:0] vci);
      bit [63:0] directory;
      bit [9:0] address;
      directory = memory[VCDIR][vc_directory_address(tag, vpi, vci)];
      address = directory[41:32] + popcount_below(directory[31:0], vci[4:0]);
      return address;
    endfunction

    // COUNTER BOUNDS
    function void count(int index, int amount, bit certain, int sign);
      high[index] += sign * amount;
      if (certain)
        low[index] += sign * amount;
    endfunction

    // Counts of a cell of the given length, 53 when whole; optional ones may have been lost.
    // A cell cut before its HEC byte never enters the core.
    function void account(xlt_result result, int length, bit optional, int sign = 1);
      bit certain;
      bit aborted;
      bit looked_up;
      if (length <= 4)
        return;
      certain = !optional;
      aborted = length < 53;
      // The lookup ends within 12 core cycles of the fourth header byte, so only a cell cut short
      // within its first 14 bytes can cancel it, and then it counts no miss and makes no copy.
      looked_up = length >= 14;
      if (result.hec_error) begin
        count(CNT_HEC, 1, certain, sign);
        return;
      end
      count(CNT_CELLS, 1, certain, sign);
      if (result.miss) begin
        count(CNT_MISS, 1, certain && looked_up, sign);
        if (aborted || optional)
          count(CNT_ABORT, 1, aborted && certain, sign);
        return;
      end
      if (result.walk_error)
        count(CNT_WALK, 1, certain && looked_up, sign);
      if (aborted || optional) begin
        count(CNT_ABORT, 1, aborted && certain, sign);
        count(CNT_DISCARD, result.copies.size(), aborted && certain && looked_up, sign);
      end
      if (!aborted) begin
        count(CNT_COPY_A, discarding[0] ? 0 : result.copies_on(0), certain, sign);
        count(CNT_COPY_B, discarding[1] ? 0 : result.copies_on(1), certain, sign);
        count(CNT_DISCARD, (discarding[0] ? result.copies_on(0) : 0) + (discarding[1] ? result.copies_on(1) : 0),
              certain && looked_up, sign);
      end
    endfunction

    // A cell counted as certain that a reset may have lost on its way in
    function void loosen_cell(xlt_result result, int length);
      account(result, length, 0, -1);
      account(result, length, 1, 1);
    endfunction

    // A queued copy that a reset may now discard
    function void loosen_copy(xlt_copy copy);
      if (!copy.optional) begin
        copy.optional = 1;
        low[copy.queue[2] ? CNT_COPY_B : CNT_COPY_A] -= 1;
        high[CNT_DISCARD] += 1;
      end
    endfunction

    // A counter read that lies within its bounds becomes the new exact value
    function bit settle(int index, longint value);
      bit in_bounds;
      in_bounds = value >= low[index] && value <= high[index];
      low[index] = value;
      high[index] = value;
      return in_bounds;
    endfunction
  endclass

endpackage
