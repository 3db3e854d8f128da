-- Nardoo-MCB fragment allocator and line release, one rule firing per core clock edge

const
  ENGINES: 2;
  PACKETS: 3;
  MAX_PACKET: 3;       -- bytes
  LINES: 4;
  LINE_BYTES: 2;
  DESCS: 3;
  MAX_FRAG: 2;
  HELD: 2;             -- granted fragments an engine holds until read
  TAGS: 4;

type
  engine_t: 0..ENGINES-1;
  packet_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  size_t: 0..MAX_PACKET;
  ptr_t: 0..2*LINES-1;
  line_t: 0..LINES-1;
  in_line_t: 0..LINE_BYTES-1;
  byte_t: 0..PACKETS*MAX_PACKET-1;
  seq_t: 0..PACKETS*MAX_PACKET;
  len_t: 0..MAX_FRAG;
  held_t: 0..HELD-1;
  held_count_t: 0..HELD;
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  desc_t: 0..DESCS-1;
  desc_count_t: 0..DESCS;

  fragment_r: record
    seq: seq_t;
    first: boolean;
    last: boolean;
    len: len_t;
    line: ptr_t;
    offset: in_line_t;
    tag: tag_t;
    packet: packet_t;
    start: size_t;
  end;

  held_r: record
    fragment: fragment_r;
    lines_read: 0..2;
  end;

  descriptor_r: record
    packet: packet_t;
    start: ptr_t;
    bytes: size_t;
    complete: boolean;
  end;

  outstanding_r: record
    valid: boolean;
    done: boolean;
    line: ptr_t;
    offset: in_line_t;
    lines: 1..2;
    engine: engine_t;
  end;

  -- a line as the ingress writes it
  beat_r: record
    valid: boolean;
    packet: packet_t;
    first: boolean;
    last: boolean;
    bytes: size_t;     -- packet bytes up to and including this line
  end;

var
  -- traffic manager and ingress
  packet_len: array [packet_t] of size_t;
  tm_packet: packet_count_t;
  tm_bytes: size_t;
  tready: boolean;
  input_reg: beat_r;
  write_stage: beat_r;
  write_line: ptr_t;
  wr_ptr: ptr_t;
  buffer: array [line_t] of array [in_line_t] of byte_t;

  -- descriptor queue, head outputs are the registered entry at desc_head
  descs: array [desc_t] of descriptor_r;
  desc_head: desc_t;
  desc_count: desc_count_t;

  -- allocator
  alloc_offset: size_t;
  alloc_line: ptr_t;
  alloc_seq: seq_t;
  alloc_empty: boolean;
  head_pop: boolean;
  priority: engine_t;
  frag_gnt: array [engine_t] of boolean;
  frag_none: boolean;
  frag: fragment_r;
  outstanding: array [tag_t] of outstanding_r;
  order: array [tag_t] of tag_t;
  order_count: tag_count_t;
  rel_ptr: ptr_t;

  -- engines
  frag_req: array [engine_t] of boolean;
  frag_space: array [engine_t] of len_t;
  held: array [engine_t] of array [held_t] of held_r;
  held_count: array [engine_t] of held_count_t;
  rd_req: array [engine_t] of boolean;
  rd_line: array [engine_t] of ptr_t;
  read_pending: array [engine_t] of boolean;   -- granted read, data sampled at the next edge
  read_line: array [engine_t] of ptr_t;
  frag_done: array [engine_t] of boolean;
  frag_done_tag: array [engine_t] of tag_t;

  -- checker
  next_stream_packet: packet_count_t;
  next_stream_byte: size_t;

function min(a: 0..2*MAX_PACKET; b: 0..2*MAX_PACKET): 0..2*MAX_PACKET;
begin
  if a < b then return a; else return b; endif;
end;

function ptr_add(p: ptr_t; n: 0..2*LINES): ptr_t;
begin
  return (p + n) % (2*LINES);
end;

function ptr_dist(origin: ptr_t; target: ptr_t): 0..2*LINES-1;
begin
  return (target + 2*LINES - origin) % (2*LINES);
end;

function byte_id(p: packet_t; i: size_t): byte_t;
begin
  return p * MAX_PACKET + i;
end;

function lines_of(offset: in_line_t; len: len_t): 1..2;
begin
  return (offset + len - 1) / LINE_BYTES + 1;
end;

function covers(o: outstanding_r; line: line_t): boolean;
begin
  for i := 0 to 1 do
    if i < o.lines & ptr_add(o.line, i) % LINES = line then return true; endif;
  endfor;
  return false;
end;

-- the head outputs still show the popped packet in the head_pop cycle, so it counts as empty then
function allocatable(): boolean;
begin
  return !head_pop & desc_count > 0 & descs[desc_head].bytes > alloc_offset;
end;

function release_point(): ptr_t;
begin
  if order_count > 0 then
    return outstanding[order[0]].line;
  else
    return alloc_line;
  endif;
end;

ruleset length_0: 1..MAX_PACKET; length_2: 1..MAX_PACKET do
startstate "packet lengths"
begin
  packet_len[0] := length_0;
  packet_len[1] := 1;
  packet_len[2] := length_2;
  tm_packet := 0;
  tm_bytes := 0;
  tready := false;
  undefine input_reg;
  input_reg.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine write_line;
  wr_ptr := 0;
  undefine buffer;

  undefine descs;
  desc_head := 0;
  desc_count := 0;

  alloc_offset := 0;
  alloc_line := 0;
  alloc_seq := 0;
  alloc_empty := true;
  head_pop := false;
  priority := 0;
  for e: engine_t do frag_gnt[e] := false; endfor;
  frag_none := false;
  undefine frag;
  for t: tag_t do
    undefine outstanding[t];
    outstanding[t].valid := false;
  endfor;
  undefine order;
  order_count := 0;
  rel_ptr := 0;

  for e: engine_t do
    frag_req[e] := false;
    undefine frag_space[e];
    undefine held[e];
    held_count[e] := 0;
    rd_req[e] := false;
    undefine rd_line[e];
    read_pending[e] := false;
    undefine read_line[e];
    frag_done[e] := false;
    undefine frag_done_tag[e];
  endfor;

  next_stream_packet := 0;
  next_stream_byte := 0;
end;
end;

-- One firing is one clock edge. The parameters are the inputs of the cycle before it: tvalid, what each
-- engine asks for next (0 for nothing), and the winner where both engines read one line.
ruleset tvalid: boolean; ask_0: len_t; ask_1: len_t; winner: engine_t do
rule "edge"
  true
==>
var
  ask: array [engine_t] of len_t;
  taken: boolean;
  rd_gnt: array [engine_t] of boolean;
  chosen: 0..ENGINES;
  e: engine_t;
  n: size_t;
  t: tag_t;
  next_rel: ptr_t;
  next_tready: boolean;
  next_empty: boolean;
  old_rel: ptr_t;
  empty_seen: boolean;
  next_gnt: array [engine_t] of boolean;
  next_none: boolean;
  next_frag: fragment_r;
  next_pop: boolean;
  next_alloc_line: ptr_t;
  next_done: array [engine_t] of boolean;
  next_done_tag: array [engine_t] of tag_t;
  next_read_pending: array [engine_t] of boolean;
  next_read_line: array [engine_t] of ptr_t;
  at: 0..2*LINE_BYTES;
  d: desc_t;
  line: ptr_t;
  written_now: array [line_t] of boolean;
begin
  ask[0] := ask_0;
  ask[1] := ask_1;
  old_rel := rel_ptr;
  empty_seen := alloc_empty;
  next_empty := !allocatable();

  -- combinational values of the cycle

  taken := tvalid & tready & tm_packet < PACKETS;

  -- read arbiter, one grant per line (bank) a cycle
  for i: engine_t do
    rd_gnt[i] := rd_req[i];
  endfor;
  if rd_req[0] & rd_req[1] & rd_line[0] % LINES = rd_line[1] % LINES then
    rd_gnt[1 - winner] := false;
  endif;

  -- allocator choice, the request of an engine in its grant cycle is ignored
  chosen := ENGINES;
  for k := 0 to ENGINES-1 do
    e := (priority + k) % ENGINES;
    if chosen = ENGINES & frag_req[e] & !frag_gnt[e] then chosen := e; endif;
  endfor;

  next_none := false;
  next_pop := false;
  undefine next_frag;
  for i: engine_t do next_gnt[i] := false; endfor;
  if chosen < ENGINES then
    next_gnt[chosen] := true;
    -- done fragments keep their entry until every older one is done, so a full table answers frag_none
    if !allocatable() | order_count = TAGS then
      next_none := true;
    else
      alias h: descs[desc_head] do
        assert h.packet = next_stream_packet "fragment out of stream order";
        n := min(min(h.bytes - alloc_offset, frag_space[chosen]), MAX_FRAG);
        t := 0;
        while outstanding[t].valid do t := t + 1; endwhile;
        next_frag.seq := alloc_seq;
        next_frag.first := alloc_offset = 0;
        next_frag.last := h.complete & alloc_offset + n = h.bytes;
        next_frag.len := n;
        next_frag.line := ptr_add(h.start, alloc_offset / LINE_BYTES);
        next_frag.offset := alloc_offset % LINE_BYTES;
        next_frag.tag := t;
        next_frag.packet := next_stream_packet;
        next_frag.start := alloc_offset;
        next_pop := next_frag.last;
        if next_frag.last then
          next_alloc_line := ptr_add(h.start, (h.bytes + LINE_BYTES - 1) / LINE_BYTES);
        else
          next_alloc_line := ptr_add(h.start, (alloc_offset + n) / LINE_BYTES);
        endif;
      endalias;
    endif;
  endif;

  -- the release point is registered from the table as it stands in this cycle
  next_rel := release_point();

  -- tready falls early enough for the beat in the input register and one taken in this cycle
  next_tready := ptr_dist(rel_ptr, wr_ptr)
                 + (input_reg.valid ? 1 : 0)
                 + (taken ? 1 : 0) < LINES;

  -- engines: frag_done in the cycle after the last line's read grant
  for i: engine_t do
    next_done[i] := false;
    undefine next_done_tag[i];
    next_read_pending[i] := rd_gnt[i];
    if rd_gnt[i] then next_read_line[i] := rd_line[i]; else undefine next_read_line[i]; endif;
  endfor;

  -- edge: macro write of the line driven in this cycle

  for l: line_t do written_now[l] := false; endfor;
  if write_stage.valid then
    for o: tag_t do
      if outstanding[o].valid & !outstanding[o].done then
        assert !covers(outstanding[o], write_line % LINES) "line overwritten under a fragment";
      endif;
    endfor;
    undefine buffer[write_line % LINES];
    for k := 0 to LINE_BYTES-1 do
      at := (write_stage.bytes + LINE_BYTES - 1) / LINE_BYTES * LINE_BYTES - LINE_BYTES + k;
      if at < write_stage.bytes then
        buffer[write_line % LINES][k] := byte_id(write_stage.packet, at);
      endif;
    endfor;
    written_now[write_line % LINES] := true;

    -- descriptor update, shown by the head outputs from this edge
    if write_stage.first then
      assert desc_count < DESCS "descriptor queue overrun";
      d := (desc_head + desc_count) % DESCS;
      descs[d].packet := write_stage.packet;
      descs[d].start := write_line;
      desc_count := desc_count + 1;
    else
      d := (desc_head + desc_count - 1) % DESCS;
    endif;
    descs[d].bytes := write_stage.bytes;
    descs[d].complete := write_stage.last;
  endif;

  -- edge: engines sample read data granted one edge earlier
  for i: engine_t do
    if read_pending[i] then
      assert !written_now[read_line[i] % LINES] "line read at the edge it is written";
      alias f: held[i][0].fragment do
        for k := 0 to MAX_FRAG-1 do
          at := f.offset + k;
          if k < f.len & ptr_add(f.line, at / LINE_BYTES) = read_line[i] then
            assert !isundefined(buffer[read_line[i] % LINES][at % LINE_BYTES])
                   & buffer[read_line[i] % LINES][at % LINE_BYTES] = byte_id(f.packet, f.start + k) "wrong byte read";
          endif;
        endfor;
      endalias;
    endif;
  endfor;

  -- edge: engine read requests and frag_done
  for i: engine_t do
    if rd_gnt[i] then
      alias hf: held[i][0] do
        hf.lines_read := hf.lines_read + 1;
        if hf.lines_read = lines_of(hf.fragment.offset, hf.fragment.len) then
          next_done[i] := true;
          next_done_tag[i] := hf.fragment.tag;
        endif;
      endalias;
    endif;
  endfor;

  -- edge: allocator takes this cycle's frag_done pulses
  for i: engine_t do
    if frag_done[i] then
      t := frag_done_tag[i];
      assert outstanding[t].valid & !outstanding[t].done & outstanding[t].engine = i "unexpected frag_done";
      outstanding[t].done := true;
    endif;
  endfor;
  while order_count > 0 & outstanding[order[0]].done do
    undefine outstanding[order[0]];
    outstanding[order[0]].valid := false;
    for i: tag_t do
      if i + 1 < order_count then order[i] := order[i+1]; endif;
    endfor;
    order_count := order_count - 1;
    undefine order[order_count];
  endwhile;

  -- edge: engines drop fragments whose done pulse went out
  for i: engine_t do
    if frag_done[i] then
      for k: held_t do
        if k + 1 < held_count[i] then held[i][k] := held[i][k+1]; endif;
      endfor;
      held_count[i] := held_count[i] - 1;
      undefine held[i][held_count[i]];
    endif;
  endfor;

  -- edge: allocator state for the grant made at this edge
  if head_pop then
    undefine descs[desc_head];
    desc_head := (desc_head + 1) % DESCS;
    desc_count := desc_count - 1;
  endif;
  if chosen < ENGINES & !next_none then
    assert next_frag.seq = alloc_seq & next_frag.start = next_stream_byte "fragment out of stream order";
    outstanding[next_frag.tag].valid := true;
    outstanding[next_frag.tag].done := false;
    outstanding[next_frag.tag].line := next_frag.line;
    outstanding[next_frag.tag].offset := next_frag.offset;
    outstanding[next_frag.tag].lines := lines_of(next_frag.offset, next_frag.len);
    outstanding[next_frag.tag].engine := chosen;
    order[order_count] := next_frag.tag;
    order_count := order_count + 1;
    alloc_seq := alloc_seq + 1;
    alloc_offset := alloc_offset + next_frag.len;
    next_stream_byte := next_stream_byte + next_frag.len;
    alloc_line := next_alloc_line;
    if next_frag.last then
      alloc_offset := 0;
      next_stream_packet := next_stream_packet + 1;
      next_stream_byte := 0;
    endif;
    priority := (chosen + 1) % ENGINES;
  endif;
  alloc_empty := next_empty;

  -- edge: engines take the answer given in this cycle and set their next request
  for i: engine_t do
    if frag_gnt[i] then
      assert frag_req[i] "grant without a request";
      if !frag_none then
        assert held_count[i] < HELD "grant beyond the held fragments";
        held[i][held_count[i]].fragment := frag;
        held[i][held_count[i]].lines_read := 0;
        held_count[i] := held_count[i] + 1;
      endif;
      frag_req[i] := false;
      undefine frag_space[i];
    endif;
    if !frag_req[i] & ask[i] > 0 & held_count[i] < HELD & !empty_seen then
      frag_req[i] := true;
      frag_space[i] := ask[i];
    endif;
  endfor;

  -- edge: registered allocator outputs
  assert ptr_dist(rel_ptr, next_rel) <= ptr_dist(rel_ptr, wr_ptr) "rel_ptr moved back";
  rel_ptr := next_rel;
  for i: engine_t do frag_gnt[i] := next_gnt[i]; endfor;
  frag_none := next_none;
  if chosen < ENGINES & !next_none then frag := next_frag; else undefine frag; endif;
  head_pop := next_pop;

  for i: engine_t do
    frag_done[i] := next_done[i];
    if next_done[i] then frag_done_tag[i] := next_done_tag[i]; else undefine frag_done_tag[i]; endif;
    read_pending[i] := next_read_pending[i];
    if next_read_pending[i] then read_line[i] := next_read_line[i]; else undefine read_line[i]; endif;
  endfor;

  -- edge: engines raise a read for the next line of the oldest fragment
  for i: engine_t do
    rd_req[i] := false;
    undefine rd_line[i];
    if held_count[i] > 0 then
      alias hf: held[i][0] do
        if hf.lines_read < lines_of(hf.fragment.offset, hf.fragment.len) then
          rd_req[i] := true;
          rd_line[i] := ptr_add(hf.fragment.line, hf.lines_read);
        endif;
      endalias;
    endif;
  endfor;

  -- edge: ingress pipeline
  if write_stage.valid then
    undefine write_stage;
    write_stage.valid := false;
    undefine write_line;
  endif;
  if input_reg.valid then
    assert ptr_dist(old_rel, wr_ptr) < LINES "beat overruns rel_ptr";
    write_stage := input_reg;
    write_line := wr_ptr;
    wr_ptr := ptr_add(wr_ptr, 1);
    undefine input_reg;
    input_reg.valid := false;
  endif;
  if taken then
    input_reg.valid := true;
    input_reg.packet := tm_packet;
    input_reg.first := tm_bytes = 0;
    tm_bytes := min(tm_bytes + LINE_BYTES, packet_len[tm_packet]);
    input_reg.bytes := tm_bytes;
    input_reg.last := tm_bytes = packet_len[tm_packet];
    if input_reg.last then
      tm_packet := tm_packet + 1;
      tm_bytes := 0;
    endif;
  endif;
  tready := next_tready;
end;
end;

liveness "every byte read and every line released"
  tm_packet = PACKETS & !input_reg.valid & !write_stage.valid & next_stream_packet = PACKETS
  & order_count = 0 & rel_ptr = wr_ptr;
