// Connection lists and the table words that provision them.
package xlt_tables;
  import xlt_model::*;

  class leaf_target;
    bit [2:0] queue;
    bit [11:0] vpi;
    bit [15:0] vci;

    // Constructor arguments are int because Verilator 5.046 passes a wider value uncut to a narrow one
    function new(int queue_number = 0, int new_vpi = 0, int new_vci = 0);
      queue = queue_number;
      vpi = new_vpi;
      vci = new_vci;
    endfunction
  endclass

  class connection;
    bit [1:0] tag;
    bit [11:0] vpi;
    bit [15:0] vci;               // unused on a VP-switched connection
    bit vp_switched;
    bit inline_translation;       // one target, held in the context word
    bit loop;                     // the last leaf points back to the first and has no last flag
    leaf_target targets[$];
    int unsigned cells_sent;

    function new(int ingress_tag = 0, int old_vpi = 0, int old_vci = 0, int vp = 0, int inline_only = 1);
      tag = ingress_tag;
      vpi = old_vpi;
      vci = old_vci;
      vp_switched = vp != 0;
      inline_translation = inline_only != 0;
      loop = 0;
      targets = {};
      cells_sent = 0;
    endfunction

    function void add_target(bit [2:0] queue, bit [11:0] new_vpi, bit [15:0] new_vci);
      leaf_target target;
      target = new(queue, new_vpi, new_vci);
      targets.push_back(target);
    endfunction

    function string name();
      string text;
      $sformat(text, "%s tag %0d VPI %0d%s", vp_switched ? "VP" : "VC", tag, vpi,
               vp_switched ? "" : $sformatf(" VCI %0d", vci));
      return text;
    endfunction
  endclass

  class table_builder;
    connection connections[$];
    bit [63:0] words [7][int];
    bit [13:0] empty_groups[$];   // {tag, VPI[11:5]} of directory words with no VP
    int vpctx_start;
    int vcdir_start;
    int vcctx_start;
    int leaf_start;
    int vcdir_slack;              // empty VC directory words added below a VP's size
    bit fill_reserved;            // random bits in reserved and unused fields
    int leaves_used;

    function new();
      connections = {};
      empty_groups = {};
      vpctx_start = 0;
      vcdir_start = 0;
      vcctx_start = 0;
      leaf_start = 0;
      vcdir_slack = 0;
      fill_reserved = 0;
      leaves_used = 0;
    endfunction

    function void add(connection item);
      connections.push_back(item);
    endfunction

    function void add_empty_group(bit [1:0] tag, bit [6:0] vpi_high);
      empty_groups.push_back({tag, vpi_high});
    endfunction

    function bit [63:0] spare(int width);
      bit [63:0] value;
      value = fill_reserved ? {$urandom(), $urandom()} : 64'h0;
      return width >= 64 ? value : value & ((64'h1 << width) - 1);
    endfunction

    function connection find(bit [1:0] tag, bit [11:0] vpi, bit [15:0] vci);
      foreach (connections[i]) begin
        if (connections[i].tag == tag && connections[i].vpi == vpi
            && (connections[i].vp_switched || connections[i].vci == vci))
          return connections[i];
      end
      return null;
    endfunction

    // Leaf words of one list at shuffled addresses; returns the head
    function bit [8:0] place_leaves(connection item, ref int order[$]);
      int addresses[$];
      bit [63:0] word;
      bit last;
      bit [8:0] next;
      if (order.size() < item.targets.size())
        $fatal(1, "table builder: %s needs more leaves than are left", item.name());
      for (int i = 0; i < item.targets.size(); i++)
        addresses.push_back(order.pop_front());
      foreach (item.targets[i]) begin
        last = (i == item.targets.size() - 1) && !item.loop;
        next = (i == item.targets.size() - 1) ? (item.loop ? addresses[0] : spare(9)) : addresses[i + 1];
        word = {last, item.targets[i].queue, item.targets[i].vpi,
                item.vp_switched ? 16'(spare(16)) : item.targets[i].vci,
                23'(spare(23)), next};
        words[LEAF][addresses[i]] = word;
      end
      leaves_used += item.targets.size();
      return addresses[0];
    endfunction

    function void build();
      connection vps [bit [13:0]][$];
      int order[$];
      int vpctx_next;
      int vcdir_next;
      int vcctx_next;
      bit [31:0] bitmap;
      int rank;

      for (int t = 0; t < 7; t++)
        words[t].delete();
      leaves_used = 0;
      for (int i = 0; i < 512; i++)
        order.push_back((leaf_start + i * 167) % 512);

      foreach (connections[i])
        vps[{connections[i].tag, connections[i].vpi}].push_back(connections[i]);

      // VP DIRECTORY AND CONTEXTS
      vpctx_next = vpctx_start;
      vcdir_next = vcdir_start;
      vcctx_next = vcctx_start;
      foreach (empty_groups[i])
        words[VPDIR][empty_groups[i]] = {23'(spare(23)), 9'(spare(9)), 32'h0};
      for (int group = 0; group < 512; group++) begin
        bitmap = 0;
        for (int low = 0; low < 32; low++)
          if (vps.exists({group[8:0], low[4:0]}))
            bitmap[low] = 1;
        if (bitmap == 0)
          continue;
        words[VPDIR][group] = {23'(spare(23)), 9'(vpctx_next % 512), bitmap};
        rank = 0;
        for (int low = 0; low < 32; low++) begin
          if (bitmap[low])
            build_vp(vps[{group[8:0], low[4:0]}], (vpctx_next + rank) % 512, vcdir_next, vcctx_next, order);
          if (bitmap[low])
            rank++;
        end
        vpctx_next += rank;
      end
      if (vpctx_next - vpctx_start > 512 || vcdir_next - vcdir_start > 512 || vcctx_next - vcctx_start > 1024)
        $fatal(1, "table builder: the connections overflow a table");
    endfunction

    function void build_vp(connection members[$], int context_address, ref int vcdir_next,
                           ref int vcctx_next, ref int order[$]);
      connection first;
      connection by_vci [bit [15:0]];
      int size;
      bit [31:0] bitmap;
      int address;
      bit [8:0] head;
      connection item;

      first = members[0];
      if (first.vp_switched) begin
        if (first.inline_translation)
          words[VPCTX][context_address] = {32'h0, 2'b11, first.targets[0].queue, 15'(spare(15)),
                                           first.targets[0].vpi};
        else begin
          head = place_leaves(first, order);
          words[VPCTX][context_address] = {32'h0, 2'b10, 21'(spare(21)), head};
        end
        return;
      end

      size = 0;
      foreach (members[i]) begin
        by_vci[members[i].vci] = members[i];
        if (members[i].vci[15:5] + 1 > size)
          size = members[i].vci[15:5] + 1;
      end
      size = size + vcdir_slack > 2048 ? 2048 : size + vcdir_slack;
      words[VPCTX][context_address] = {32'h0, 1'b0, 10'(spare(10)), 12'(size), 9'(vcdir_next % 512)};

      // VC DIRECTORY AND CONTEXTS
      for (int group = 0; group < size; group++) begin
        bitmap = 0;
        for (int low = 0; low < 32; low++)
          if (by_vci.exists({group[10:0], low[4:0]}))
            bitmap[low] = 1;
        words[VCDIR][(vcdir_next + group) % 512] = {22'(spare(22)), 10'(bitmap ? vcctx_next % 1024 : spare(10)),
                                                     bitmap};
        for (int low = 0; low < 32; low++) begin
          if (!bitmap[low])
            continue;
          item = by_vci[{group[10:0], low[4:0]}];
          address = vcctx_next % 1024;
          if (item.inline_translation)
            words[VCCTX][address] = {32'h0, 1'b1, item.targets[0].queue, item.targets[0].vpi,
                                     item.targets[0].vci};
          else begin
            head = place_leaves(item, order);
            words[VCCTX][address] = {32'h0, 1'b0, 22'(spare(22)), head};
          end
          vcctx_next++;
        end
      end
      vcdir_next += size;
    endfunction

    // A cell of a connection with its payload numbered by id
    function void make_cell(connection item, bit [15:0] vci, int unsigned id, output bit [7:0] octets [53]);
      bit [31:0] header;
      header = {item.vpi, item.vp_switched ? vci : item.vci, 4'($urandom())};
      make_raw_cell(item.tag, header, id, octets);
    endfunction

    static function void make_raw_cell(bit [1:0] tag, bit [31:0] header, int unsigned id, output bit [7:0] octets [53]);
      octets[0] = header[31:24];
      octets[1] = header[23:16];
      octets[2] = header[15:8];
      octets[3] = header[7:0];
      octets[4] = hec_of(header);
      octets[5] = id[31:24];
      octets[6] = id[23:16];
      octets[7] = id[15:8];
      octets[8] = id[7:0];
      octets[9] = {6'h2A, tag};
      for (int i = 10; i < 53; i++)
        octets[i] = 8'($urandom());
    endfunction

    // Copies the connection list itself promises, to hold the model and the builder to each other
    function string agrees(connection item, xlt_result result);
      int expected;
      leaf_target target;
      bit [15:0] vci;
      expected = item.loop ? WALK_LIMIT : item.targets.size();
      if (result.miss || result.hec_error)
        return $sformatf("%s: the model finds no copy (%s)", item.name(), result.reason);
      if (result.copies.size() != expected)
        return $sformatf("%s: the model makes %0d copies, the list has %0d", item.name(),
                         result.copies.size(), expected);
      foreach (result.copies[i]) begin
        target = item.targets[i % item.targets.size()];
        vci = {result.copies[i].data[1][3:0], result.copies[i].data[2], result.copies[i].data[3][7:4]};
        if (result.copies[i].queue != target.queue
            || {result.copies[i].data[0], result.copies[i].data[1][7:4]} != target.vpi
            || (!item.vp_switched && vci != target.vci))
          return $sformatf("%s: copy %0d of the model differs from the list", item.name(), i);
      end
      return "";
    endfunction
  endclass

  // One cell as the framer sends it
  class tx_cell;
    int unsigned id;
    bit [1:0] tag;
    bit [7:0] bytes [53];
    int length;                   // bytes of the cell sent; fewer than 53 is cut short by the next soc
    int extra;                    // bytes after the 53rd, to be ignored
    bit no_soc;                   // bytes with no soc, to be ignored
    bit optional;                 // a reset may have taken it
    bit expect_miss;
    bit expect_hec;
    real done_ns;
    real header_ns;               // when its fourth header byte was taken
    xlt_result result;
    table_builder link;           // the builder that provisioned its connection
    connection connection_item;
    bit check_list;               // hold the model to the connection list

    function new();
      id = 0;
      tag = 0;
      foreach (bytes[i]) bytes[i] = 0;
      length = 53;
      extra = 0;
      no_soc = 0;
      optional = 0;
      expect_miss = 0;
      expect_hec = 0;
      done_ns = 0.0;
      header_ns = 0.0;
      result = null;
      link = null;
      connection_item = null;
      check_list = 0;
    endfunction
  endclass

endpackage
