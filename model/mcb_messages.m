-- Nardoo-MCB bonding link: messages between ingress, allocator, engines, carriers and the far end

const
  ENGINES: 2;
  CARRIERS: 2;
  PACKETS: 3;
  MAX_PACKET: 3;       -- bytes
  LINES: 2;
  LINE_BYTES: 2;
  DESCS: 2;
  MAX_FRAG: 2;         -- payload bytes
  HELD: 1;             -- granted fragments an engine holds
  FRAME_0: 3;          -- slots, one slot stands for a 4-byte header
  FRAME_1: 3;
  MAX_FRAME: 3;
  POOL: 1;             -- modem buffer in frames
  MAX_SEQ: 9;

type
  engine_t: scalarset(ENGINES);
  carrier_t: 0..CARRIERS-1;
  packet_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  size_t: 0..MAX_PACKET;
  ptr_t: 0..2*LINES-1;
  line_t: 0..LINES-1;
  in_line_t: 0..LINE_BYTES-1;
  byte_t: 0..PACKETS*MAX_PACKET-1;
  seq_t: 0..MAX_SEQ;
  len_t: 0..MAX_FRAG;
  payload_t: 0..MAX_FRAG-1;
  held_t: 0..HELD-1;
  held_count_t: 0..HELD;
  tag_t: 0..ENGINES*HELD-1;
  tag_count_t: 0..ENGINES*HELD;
  slot_t: 0..MAX_FRAME-1;
  pos_t: 0..MAX_FRAME;
  credit_t: 0..POOL*MAX_FRAME;
  frame_slot_t: 0..1;
  desc_t: 0..DESCS-1;
  desc_count_t: 0..DESCS;
  pool_t: 0..POOL-1;
  pool_count_t: 0..POOL;
  epoch_t: -1..2;

  slot_kind_t: enum { IDLE, HEADER, DATA, MARK };

  fragment_r: record
    seq: seq_t;
    first: boolean;
    last: boolean;
    len: len_t;
    line: ptr_t;
    offset: in_line_t;
    tag: tag_t;
    lines_read: 0..2;
    data: array [payload_t] of byte_t;
    frame: frame_slot_t;
  end;

  descriptor_r: record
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

  engine_frame_r: record
    valid: boolean;
    carrier: carrier_t;
    restart: boolean;
    sent: pos_t;
    reserved: pos_t;
  end;

  slot_r: record
    kind: slot_kind_t;
    seq: seq_t;
    first: boolean;
    last: boolean;
    len: len_t;
    data: byte_t;
  end;

  modem_frame_r: record
    slots: array [slot_t] of slot_r;
    complete: boolean;
  end;

  request_box_r: record
    valid: boolean;
    space: pos_t;
  end;

  grant_box_r: record
    valid: boolean;
    none: boolean;
    fragment: fragment_r;
  end;

var
  -- traffic manager and ingress
  packet_len: array [packet_t] of size_t;
  in_packet: packet_count_t;
  in_bytes: size_t;
  wr_ptr: ptr_t;
  buffer: array [line_t] of array [in_line_t] of byte_t;

  -- allocator
  descs: array [desc_t] of descriptor_r;
  desc_head: desc_t;
  desc_count: desc_count_t;
  alloc_offset: size_t;
  alloc_line: ptr_t;
  alloc_seq: seq_t;
  alloc_empty: boolean;
  outstanding: array [tag_t] of outstanding_r;
  order: array [tag_t] of tag_t;
  order_count: tag_count_t;
  rel_ptr: ptr_t;

  -- engines and their mailboxes
  frames: array [engine_t] of array [frame_slot_t] of engine_frame_r;
  frame_head: array [engine_t] of frame_slot_t;
  held: array [engine_t] of array [held_t] of fragment_r;
  held_count: array [engine_t] of held_count_t;
  asking: array [engine_t] of boolean;
  asking_frame: array [engine_t] of frame_slot_t;
  asking_space: array [engine_t] of pos_t;
  request_box: array [engine_t] of request_box_r;
  grant_box: array [engine_t] of grant_box_r;

  -- scheduler
  pending: array [carrier_t] of boolean;
  older: carrier_t;
  in_flight: array [carrier_t] of boolean;
  restart: array [carrier_t] of boolean;
  credit: array [carrier_t] of credit_t;

  -- modems
  modem: array [carrier_t] of array [pool_t] of modem_frame_r;
  modem_count: array [carrier_t] of pool_count_t;
  faded: boolean;

  -- far end
  epoch: epoch_t;
  carrier_epoch: array [carrier_t] of epoch_t;
  next_seq: 0..MAX_SEQ+1;
  window: array [seq_t] of fragment_r;
  window_valid: array [seq_t] of boolean;
  in_reassembly: boolean;
  reassembly_packet: packet_t;
  reassembly_bytes: size_t;
  delivered: packet_count_t;

  -- reset and its bookkeeping
  reset_done: boolean;
  must_deliver_from: packet_count_t;

-- functions

function frame_size(c: carrier_t): pos_t;
begin
  if c = 0 then return FRAME_0; else return FRAME_1; endif;
end;

function min(a: pos_t; b: pos_t): pos_t;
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

function allocatable(): boolean;
begin
  return desc_count > 0 & descs[desc_head].bytes > alloc_offset;
end;

-- rel_ptr is the first line of the oldest fragment not yet done, else the line of the next byte to allocate
procedure release();
var next_rel: ptr_t;
begin
  while order_count > 0 & outstanding[order[0]].done do
    undefine outstanding[order[0]];
    outstanding[order[0]].valid := false;
    for i: tag_t do
      if i + 1 < order_count then order[i] := order[i+1]; endif;
    endfor;
    order_count := order_count - 1;
    undefine order[order_count];
  endwhile;

  if order_count > 0 then
    next_rel := outstanding[order[0]].line;
  else
    next_rel := alloc_line;
  endif;
  assert ptr_dist(rel_ptr, next_rel) <= ptr_dist(rel_ptr, wr_ptr) "rel_ptr moved back";
  rel_ptr := next_rel;
end;

-- frag_done is a pulse that the allocator takes at once
procedure frag_done(e: engine_t; t: tag_t);
begin
  assert outstanding[t].valid & !outstanding[t].done & outstanding[t].engine = e "unexpected frag_done";
  outstanding[t].done := true;
  release();
end;

-- far end

procedure deliver(f: fragment_r);
var p: packet_t;
begin
  for k := 0 to MAX_FRAG-1 do
    if k < f.len then
      p := f.data[k] / MAX_PACKET;
      if k = 0 & f.first then
        assert !in_reassembly "first flag inside a packet";
        assert f.data[0] % MAX_PACKET = 0 "packet does not start at byte 0";
        assert p >= delivered & (p = delivered | p <= must_deliver_from) "packet out of order or missing";
        in_reassembly := true;
        reassembly_packet := p;
        reassembly_bytes := 0;
      endif;
      assert in_reassembly "payload outside a packet";
      assert f.data[k] = byte_id(reassembly_packet, reassembly_bytes) "wrong byte";
      reassembly_bytes := reassembly_bytes + 1;
    endif;
  endfor;

  if f.last then
    assert reassembly_bytes = packet_len[reassembly_packet] "last flag before the packet end";
    delivered := reassembly_packet + 1;
    in_reassembly := false;
    undefine reassembly_packet;
    undefine reassembly_bytes;
  else
    assert reassembly_bytes < packet_len[reassembly_packet] "packet end without last flag";
  endif;
end;

procedure new_epoch();
begin
  for s: seq_t do
    undefine window[s];
    window_valid[s] := false;
  endfor;
  next_seq := 0;
  in_reassembly := false;
  undefine reassembly_packet;
  undefine reassembly_bytes;
end;

procedure receive_fragment(c: carrier_t; f: fragment_r);
begin
  if carrier_epoch[c] < epoch then return; endif;
  assert f.seq >= next_seq "sequence number already delivered";
  assert !window_valid[f.seq] "sequence number twice";
  window[f.seq] := f;
  window_valid[f.seq] := true;
  while next_seq <= MAX_SEQ & window_valid[next_seq] do
    deliver(window[next_seq]);
    undefine window[next_seq];
    window_valid[next_seq] := false;
    next_seq := next_seq + 1;
  endwhile;
end;

procedure receive_mark(c: carrier_t);
begin
  if carrier_epoch[c] = epoch then
    epoch := epoch + 1;
    new_epoch();
  endif;
  carrier_epoch[c] := epoch;
end;

-- a frame is taken off the air whole, because the modem sends only complete frames
procedure receive_frame(c: carrier_t);
var
  pos: pos_t;
  f: fragment_r;
  size: pos_t;
begin
  size := frame_size(c);
  pos := 0;
  while pos < size do
    alias s: modem[c][0].slots[pos] do
      if size - pos < 2 then
        assert s.kind = IDLE "padding not zero";
        pos := size;
      elsif s.kind = MARK then
        assert pos = 0 "restart mark inside a frame";
        receive_mark(c);
        pos := pos + 1;
      elsif s.kind = IDLE then
        pos := pos + 1;
      else
        assert s.kind = HEADER "payload where a header belongs";
        assert s.len >= 1 & pos + 1 + s.len <= size "fragment crosses the frame end";
        undefine f;
        f.seq := s.seq;
        f.first := s.first;
        f.last := s.last;
        f.len := s.len;
        for k := 0 to MAX_FRAG-1 do
          if k < s.len then
            assert modem[c][0].slots[pos+1+k].kind = DATA "header where payload belongs";
            f.data[k] := modem[c][0].slots[pos+1+k].data;
          endif;
        endfor;
        receive_fragment(c, f);
        pos := pos + 1 + s.len;
      endif;
    endalias;
  endwhile;
end;

-- engine output

procedure write_slot(e: engine_t; kind: slot_kind_t);
begin
  alias fr: frames[e][frame_head[e]] do
    alias m: modem[fr.carrier][modem_count[fr.carrier]-1] do
      undefine m.slots[fr.sent];
      m.slots[fr.sent].kind := kind;
      fr.sent := fr.sent + 1;
    endalias;
  endalias;
end;

procedure open_modem_frame(c: carrier_t);
begin
  assert modem_count[c] < POOL "modem buffer overflow";
  undefine modem[c][modem_count[c]];
  modem[c][modem_count[c]].complete := false;
  modem_count[c] := modem_count[c] + 1;
end;

function frame_ready(e: engine_t): boolean;
begin
  if frames[e][1 - frame_head[e]].valid then return false; endif;
  if !frames[e][frame_head[e]].valid then return true; endif;
  alias fr: frames[e][frame_head[e]] do
    return frame_size(fr.carrier) - fr.reserved < 2;
  endalias;
end;

-- the frame that the next fragment will go into
function reserving_frame(e: engine_t): 0..2;
begin
  for k := 0 to 1 do
    alias fr: frames[e][(frame_head[e] + k) % 2] do
      if fr.valid & frame_size(fr.carrier) - fr.reserved >= 2 then
        return (frame_head[e] + k) % 2;
      endif;
    endalias;
  endfor;
  return 2;
end;

startstate
begin
  packet_len[0] := 2;
  packet_len[1] := 1;
  packet_len[2] := 2;
  in_packet := 0;
  in_bytes := 0;
  wr_ptr := 0;
  undefine buffer;

  undefine descs;
  desc_head := 0;
  desc_count := 0;
  alloc_offset := 0;
  alloc_line := 0;
  alloc_seq := 0;
  alloc_empty := true;
  for t: tag_t do
    undefine outstanding[t];
    outstanding[t].valid := false;
  endfor;
  undefine order;
  order_count := 0;
  rel_ptr := 0;

  for e: engine_t do
    for k: frame_slot_t do
      undefine frames[e][k];
      frames[e][k].valid := false;
    endfor;
    frame_head[e] := 0;
    undefine held[e];
    held_count[e] := 0;
    asking[e] := false;
    undefine asking_frame[e];
    undefine asking_space[e];
    undefine request_box[e];
    request_box[e].valid := false;
    undefine grant_box[e];
    grant_box[e].valid := false;
  endfor;

  for c: carrier_t do
    pending[c] := false;
    in_flight[c] := false;
    restart[c] := true;
    credit[c] := POOL * frame_size(c);
    undefine modem[c];
    modem_count[c] := 0;
    carrier_epoch[c] := -1;
  endfor;
  older := 0;
  faded := false;

  epoch := 0;
  new_epoch();
  delivered := 0;

  reset_done := false;
  must_deliver_from := 0;
end;

-- ingress writes one line a step
rule "ingress line"
  in_packet < PACKETS
  & ptr_dist(rel_ptr, wr_ptr) < LINES
  & (in_bytes > 0 | desc_count < DESCS)
==>
var
  n: size_t;
  d: desc_t;
begin
  for t: tag_t do
    if outstanding[t].valid & !outstanding[t].done then
      assert !covers(outstanding[t], wr_ptr % LINES) "line overwritten under a fragment";
    endif;
  endfor;

  n := min(LINE_BYTES, packet_len[in_packet] - in_bytes);
  undefine buffer[wr_ptr % LINES];
  for k := 0 to LINE_BYTES-1 do
    if k < n then buffer[wr_ptr % LINES][k] := byte_id(in_packet, in_bytes + k); endif;
  endfor;

  if in_bytes = 0 then
    d := (desc_head + desc_count) % DESCS;
    descs[d].start := wr_ptr;
    descs[d].bytes := 0;
    descs[d].complete := false;
    desc_count := desc_count + 1;
  else
    d := (desc_head + desc_count - 1) % DESCS;
  endif;

  in_bytes := in_bytes + n;
  descs[d].bytes := in_bytes;
  wr_ptr := ptr_add(wr_ptr, 1);
  if in_bytes = packet_len[in_packet] then
    descs[d].complete := true;
    in_packet := in_packet + 1;
    in_bytes := 0;
  endif;
end;

-- the registered empty flag follows the descriptor head with a delay
rule "allocator empty flag"
  alloc_empty != !allocatable()
==>
begin
  alloc_empty := !allocatable();
end;

-- the engine takes the answer in the cycle it comes
procedure take_answer(e: engine_t);
begin
  assert asking[e] "answer without a request";
  alias fr: frames[e][asking_frame[e]] do
    if grant_box[e].none then
      if asking_frame[e] = frame_head[e] & fr.sent = fr.reserved then
        if fr.sent = 0 then open_modem_frame(fr.carrier); endif;
        write_slot(e, IDLE);
        fr.reserved := fr.sent;
      endif;
    else
      assert grant_box[e].fragment.len <= asking_space[e] "fragment longer than the space asked for";
      assert fr.reserved + 1 + grant_box[e].fragment.len <= frame_size(fr.carrier) "fragment granted into space already sent";
      held[e][held_count[e]] := grant_box[e].fragment;
      held[e][held_count[e]].frame := asking_frame[e];
      held_count[e] := held_count[e] + 1;
      fr.reserved := fr.reserved + 1 + grant_box[e].fragment.len;
    endif;
  endalias;
  asking[e] := false;
  undefine asking_frame[e];
  undefine asking_space[e];
  undefine grant_box[e];
  grant_box[e].valid := false;
end;


-- allocator answers one request a step, engines in any order
ruleset e: engine_t do
  rule "allocator grant"
    request_box[e].valid
  ==>
  var
    n: size_t;
    t: tag_t;
    f: fragment_r;
  begin
    assert !grant_box[e].valid "request while an answer is pending";
    undefine grant_box[e];
    grant_box[e].valid := true;

    -- done fragments keep their entry until every older one is done, so a full table answers frag_none
    if !allocatable() | order_count = ENGINES*HELD then
      grant_box[e].none := true;
    else
      alias h: descs[desc_head] do
        n := min(min(h.bytes - alloc_offset, request_box[e].space), MAX_FRAG);
        t := 0;
        while outstanding[t].valid do t := t + 1; endwhile;

        undefine f;
        f.seq := alloc_seq;
        f.first := alloc_offset = 0;
        f.last := h.complete & alloc_offset + n = h.bytes;
        f.len := n;
        f.line := ptr_add(h.start, alloc_offset / LINE_BYTES);
        f.offset := alloc_offset % LINE_BYTES;
        f.tag := t;
        f.lines_read := 0;
        grant_box[e].none := false;
        grant_box[e].fragment := f;

        outstanding[t].valid := true;
        outstanding[t].done := false;
        outstanding[t].line := f.line;
        outstanding[t].offset := f.offset;
        outstanding[t].lines := lines_of(f.offset, n);
        outstanding[t].engine := e;
        order[order_count] := t;
        order_count := order_count + 1;

        alloc_seq := alloc_seq + 1;
        alloc_offset := alloc_offset + n;
        if f.last then
          alloc_line := ptr_add(h.start, (h.bytes + LINE_BYTES - 1) / LINE_BYTES);
          alloc_offset := 0;
          undefine descs[desc_head];
          desc_head := (desc_head + 1) % DESCS;
          desc_count := desc_count - 1;
        else
          alloc_line := ptr_add(h.start, alloc_offset / LINE_BYTES);
        endif;
      endalias;
    endif;

    undefine request_box[e];
    request_box[e].valid := false;
    release();
    take_answer(e);
  end;
end;

-- engines

ruleset e: engine_t do
  rule "engine asks"
    !asking[e] & held_count[e] < HELD & !alloc_empty & reserving_frame(e) < 2
  ==>
  var k: frame_slot_t;
  begin
    k := reserving_frame(e);
    assert !request_box[e].valid "request box busy";
    asking[e] := true;
    asking_frame[e] := k;
    asking_space[e] := frame_size(frames[e][k].carrier) - frames[e][k].reserved - 1;
    request_box[e].valid := true;
    request_box[e].space := asking_space[e];
  end;

  -- lines are read in fragment order, frag_done once the last line is read
  ruleset i: held_t do
    rule "engine reads line"
      i < held_count[e]
      & held[e][i].lines_read < lines_of(held[e][i].offset, held[e][i].len)
      & (i = 0 | held[e][i-1].lines_read = lines_of(held[e][i-1].offset, held[e][i-1].len))
    ==>
    var
      line: ptr_t;
      at: 0..2*LINE_BYTES;
    begin
      alias f: held[e][i] do
        line := ptr_add(f.line, f.lines_read);
        for k := 0 to MAX_FRAG-1 do
          at := f.offset + k;
          if k < f.len & at / LINE_BYTES = f.lines_read then
            f.data[k] := buffer[line % LINES][at % LINE_BYTES];
          endif;
        endfor;
        f.lines_read := f.lines_read + 1;
        if f.lines_read = lines_of(f.offset, f.len) then
          frag_done(e, f.tag);
        endif;
      endalias;
    end;
  end;

  rule "engine sends"
    frames[e][frame_head[e]].valid
  ==>
  var
    c: carrier_t;
    size: pos_t;
    sent_fragment: boolean;
  begin
    alias fr: frames[e][frame_head[e]] do
      c := fr.carrier;
      size := frame_size(c);
      sent_fragment := false;

      if fr.restart & fr.sent = 0 then
        open_modem_frame(c);
        write_slot(e, MARK);

      elsif held_count[e] > 0 & held[e][0].frame = frame_head[e] then
        alias f: held[e][0] do
          if f.lines_read = lines_of(f.offset, f.len) then
            if fr.sent = 0 then open_modem_frame(c); endif;
            alias m: modem[c][modem_count[c]-1] do
              m.slots[fr.sent].kind := HEADER;
              m.slots[fr.sent].seq := f.seq;
              m.slots[fr.sent].first := f.first;
              m.slots[fr.sent].last := f.last;
              m.slots[fr.sent].len := f.len;
              fr.sent := fr.sent + 1;
              for k := 0 to MAX_FRAG-1 do
                if k < f.len then
                  undefine m.slots[fr.sent];
                  m.slots[fr.sent].kind := DATA;
                  m.slots[fr.sent].data := f.data[k];
                  fr.sent := fr.sent + 1;
                endif;
              endfor;
            endalias;
            sent_fragment := true;
          endif;
        endalias;
        if sent_fragment then
          for i: held_t do
            if i + 1 < held_count[e] then held[e][i] := held[e][i+1]; endif;
          endfor;
          held_count[e] := held_count[e] - 1;
          undefine held[e][held_count[e]];
        endif;

      elsif size - fr.sent < 2 then
        if fr.sent = 0 then open_modem_frame(c); endif;
        if fr.sent < size then write_slot(e, IDLE); endif;
        modem[c][modem_count[c]-1].complete := true;
        in_flight[c] := false;
        undefine frames[e][frame_head[e]];
        frames[e][frame_head[e]].valid := false;
        frame_head[e] := 1 - frame_head[e];

      elsif !(asking[e] & asking_frame[e] = frame_head[e]) & alloc_empty then
        if fr.sent = 0 then open_modem_frame(c); endif;
        write_slot(e, IDLE);
        fr.reserved := fr.sent;
      endif;
    endalias;
  end;
end;

-- carriers and scheduler

ruleset c: carrier_t do
  rule "carrier requests"
    !pending[c]
  ==>
  begin
    if pending[1-c] then older := 1-c; else older := c; endif;
    pending[c] := true;
  end;

  rule "air takes frame"
    modem_count[c] > 0 & modem[c][0].complete
  ==>
  begin
    receive_frame(c);
    for k: pool_t do
      if k + 1 < modem_count[c] then modem[c][k] := modem[c][k+1]; endif;
    endfor;
    modem_count[c] := modem_count[c] - 1;
    undefine modem[c][modem_count[c]];
    if !(faded & c = 1) then credit[c] := credit[c] + frame_size(c); endif;
  end;

  ruleset e: engine_t do
    rule "scheduler assigns"
      pending[c] & !in_flight[c] & credit[c] >= frame_size(c) & frame_ready(e)
      & !(older != c & pending[older] & !in_flight[older] & credit[older] >= frame_size(older))
    ==>
    var k: frame_slot_t;
    begin
      assert !frames[e][1 - frame_head[e]].valid "frame while one is queued";
      if frames[e][frame_head[e]].valid then
        k := 1 - frame_head[e];
      else
        k := frame_head[e];
      endif;
      frames[e][k].valid := true;
      frames[e][k].carrier := c;
      frames[e][k].restart := restart[c];
      frames[e][k].sent := 0;
      frames[e][k].reserved := restart[c] ? 1 : 0;
      credit[c] := credit[c] - frame_size(c);
      in_flight[c] := true;
      pending[c] := false;
      restart[c] := false;
    end;
  end;
end;

rule "carrier 1 fades"
  !faded
==>
begin
  faded := true;
end;

-- one core reset once every carrier has a frame after the previous one at the far end
rule "core reset"
  !reset_done & carrier_epoch[0] = epoch & carrier_epoch[1] = epoch
==>
begin
  reset_done := true;
  if in_bytes > 0 then in_packet := in_packet + 1; endif;
  in_bytes := 0;
  wr_ptr := 0;
  must_deliver_from := in_packet;

  undefine descs;
  desc_head := 0;
  desc_count := 0;
  alloc_offset := 0;
  alloc_line := 0;
  alloc_seq := 0;
  alloc_empty := true;
  for t: tag_t do
    undefine outstanding[t];
    outstanding[t].valid := false;
  endfor;
  undefine order;
  order_count := 0;
  rel_ptr := 0;

  for e: engine_t do
    for k: frame_slot_t do
      undefine frames[e][k];
      frames[e][k].valid := false;
    endfor;
    frame_head[e] := 0;
    undefine held[e];
    held_count[e] := 0;
    asking[e] := false;
    undefine asking_frame[e];
    undefine asking_space[e];
    undefine request_box[e];
    request_box[e].valid := false;
    undefine grant_box[e];
    grant_box[e].valid := false;
  endfor;

  -- the modem drops a partial frame and returns credit for all its free space
  for c: carrier_t do
    if modem_count[c] > 0 & !modem[c][modem_count[c]-1].complete then
      undefine modem[c][modem_count[c]-1];
      modem_count[c] := modem_count[c] - 1;
    endif;
    pending[c] := false;
    in_flight[c] := false;
    restart[c] := true;
    credit[c] := (POOL - modem_count[c]) * frame_size(c);
  endfor;
  older := 0;
end;

liveness "every packet delivered"
  in_packet = PACKETS & (delivered = PACKETS | must_deliver_from = PACKETS);
