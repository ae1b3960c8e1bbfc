-- Write direction of one tile: PHY write ports, W3 word grants, TSV down ports

const
  PC_COUNT: 2;
  ARRAY_COUNT: 2;
  BEATS: 2;
  SEQ_MOD: 2;
  WORD_MOD: 4;
  PORT_DEPTH: 2;
  ARRAY_DEPTH: 2;

  -- W3 holds a PC's word while the same PC's word SEQ_MOD numbers older is
  -- still in an array pipeline. Without it one stalled array lets the far
  -- side see two words of a PC that carry the same tsv_dn_seq.
  SEQ_WINDOW: true;
  WORD_END_STOP: true;
  FLUSH_ALLOWED: true;

type
  pc_t: 0..PC_COUNT-1;
  array_t: 0..ARRAY_COUNT-1;
  beat_t: 0..BEATS-1;
  seq_t: 0..SEQ_MOD-1;
  word_t: 0..WORD_MOD-1;
  port_fill_t: 0..PORT_DEPTH;
  array_fill_t: 0..ARRAY_DEPTH;

  -- word is the PC's true word number since reset or flush, modulo WORD_MOD.
  -- The tile only sends word % SEQ_MOD as tsv_dn_seq.
  beat_r: record
    pc: pc_t;
    target: array_t;
    word: word_t;
    beat: beat_t;
  end;

var
  enable: boolean;
  settled: boolean;

  -- PHY write ports, W1 and W2
  wr_count: array [pc_t] of beat_t;
  wr_target: array [pc_t] of array_t;
  wr_drop: array [pc_t] of boolean;
  wr_word: array [pc_t] of word_t;
  port: array [pc_t] of array [0..PORT_DEPTH-1] of beat_r;
  port_fill: array [pc_t] of port_fill_t;

  -- W3 grants, W4 and W5
  owner: array [array_t] of pc_t;
  last_served: array [array_t] of pc_t;
  pipe: array [array_t] of array [0..ARRAY_DEPTH-1] of beat_r;
  pipe_fill: array [array_t] of array_fill_t;

  -- far side
  far_beat: array [array_t] of beat_t;
  far_pc: array [array_t] of pc_t;
  far_word: array [array_t] of word_t;
  far_next: array [pc_t] of word_t;
  far_held: array [pc_t] of array [seq_t] of boolean;
  far_last: array [array_t] of array [pc_t] of word_t;

function next_beat(b: beat_t): beat_t;
begin
  return (b + 1) % BEATS;
end;

function distance(older: word_t; newer: word_t): word_t;
begin
  return (newer + WORD_MOD - older) % WORD_MOD;
end;

procedure pop_port(p: pc_t);
begin
  for i: 0..PORT_DEPTH-2 do
    port[p][i] := port[p][i+1];
  end;
  undefine port[p][PORT_DEPTH-1];
  port_fill[p] := port_fill[p] - 1;
end;

procedure pop_pipe(a: array_t);
begin
  for i: 0..ARRAY_DEPTH-2 do
    pipe[a][i] := pipe[a][i+1];
  end;
  undefine pipe[a][ARRAY_DEPTH-1];
  pipe_fill[a] := pipe_fill[a] - 1;
end;

procedure push_port(p: pc_t; a: array_t; w: word_t; b: beat_t);
begin
  port[p][port_fill[p]].pc := p;
  port[p][port_fill[p]].target := a;
  port[p][port_fill[p]].word := w;
  port[p][port_fill[p]].beat := b;
  port_fill[p] := port_fill[p] + 1;
end;

-- A word may enter an array pipeline only if the far side can still place it
-- by its seq, that is, it is less than SEQ_MOD words ahead of every word of
-- its PC that is still in the tile.
function window_open(p: pc_t): boolean;
begin
  if !SEQ_WINDOW then
    return true;
  end;
  for a: array_t do
    for i: 0..ARRAY_DEPTH-1 do
      if i < pipe_fill[a] then
        if pipe[a][i].pc = p & distance(pipe[a][i].word, port[p][0].word) >= SEQ_MOD then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function wants(p: pc_t; a: array_t): boolean;
begin
  return port_fill[p] > 0 & port[p][0].beat = 0 & port[p][0].target = a & window_open(p);
end;

function drained(): boolean;
begin
  return forall p: pc_t do port_fill[p] = 0 & wr_count[p] = 0 end
       & forall a: array_t do pipe_fill[a] = 0 & isundefined(owner[a]) end;
end;

-- Reset

startstate "reset"
begin
  assert WORD_MOD % SEQ_MOD = 0 & WORD_MOD > SEQ_MOD "word numbers too few";
  enable := true;
  settled := false;
  for p: pc_t do
    wr_count[p] := 0;
    undefine wr_target[p];
    wr_drop[p] := false;
    wr_word[p] := 0;
    undefine port[p];
    port_fill[p] := 0;
    far_next[p] := 0;
    for s: seq_t do
      far_held[p][s] := false;
    end;
  end;
  for a: array_t do
    undefine owner[a];
    last_served[a] := PC_COUNT - 1;
    undefine pipe[a];
    pipe_fill[a] := 0;
    far_beat[a] := 0;
    undefine far_pc[a];
    undefine far_word[a];
    undefine far_last[a];
  end;
end;

-- Host

ruleset p: pc_t; a: array_t do
  rule "host sends beat 0"
    wr_count[p] = 0 & enable & port_fill[p] < PORT_DEPTH
  ==>
  begin
    push_port(p, a, wr_word[p], 0);
    wr_target[p] := a;
    wr_word[p] := (wr_word[p] + 1) % WORD_MOD;
    wr_count[p] := next_beat(0);
    if wr_count[p] = 0 then
      undefine wr_target[p];
    end;
  end;
end;

ruleset p: pc_t do
  rule "host sends later beat"
    wr_count[p] != 0 & (wr_drop[p] | port_fill[p] < PORT_DEPTH)
    & (WORD_END_STOP | enable)
  ==>
  begin
    if !wr_drop[p] then
      push_port(p, wr_target[p], (wr_word[p] + WORD_MOD - 1) % WORD_MOD, wr_count[p]);
    end;
    wr_count[p] := next_beat(wr_count[p]);
    if wr_count[p] = 0 then
      undefine wr_target[p];
      wr_drop[p] := false;
    end;
  end;
end;

-- W3 word grant

ruleset a: array_t do
  rule "grant array"
    isundefined(owner[a]) & exists p: pc_t do wants(p, a) end
  ==>
  var candidate: pc_t;
  begin
    for i := 1 to PC_COUNT do
      candidate := (last_served[a] + i) % PC_COUNT;
      if isundefined(owner[a]) & wants(candidate, a) then
        owner[a] := candidate;
      end;
    end;
  end;

  rule "move beat to array"
    !isundefined(owner[a]) & port_fill[owner[a]] > 0 & pipe_fill[a] < ARRAY_DEPTH
  ==>
  var p: pc_t;
  begin
    p := owner[a];
    assert port[p][0].target = a "granted word steered to another array";
    pipe[a][pipe_fill[a]] := port[p][0];
    pipe_fill[a] := pipe_fill[a] + 1;
    if port[p][0].beat = BEATS - 1 then
      last_served[a] := p;
      undefine owner[a];
    end;
    pop_port(p);
  end;
end;

-- Far side

ruleset a: array_t do
  rule "far side takes beat"
    pipe_fill[a] > 0
  ==>
  var b: beat_r;
      offset: word_t;
      placed: word_t;
  begin
    b := pipe[a][0];
    assert b.beat = far_beat[a] "tsv_dn_beat out of order";
    if b.beat = 0 then
      placed := (far_next[b.pc] + (b.word % SEQ_MOD + SEQ_MOD - far_next[b.pc] % SEQ_MOD) % SEQ_MOD) % WORD_MOD;
      assert placed = b.word "tsv_dn_seq names two words of one PC";
      offset := distance(far_next[b.pc], b.word);
      assert !far_held[b.pc][offset] "word received twice";
      if !isundefined(far_last[a][b.pc]) then
        assert distance(far_next[b.pc], far_last[a][b.pc]) < offset "array reordered a PC's words";
      end;
      far_pc[a] := b.pc;
      far_word[a] := b.word;
    else
      assert b.pc = far_pc[a] & b.word = far_word[a] "two words interleaved on an array";
    end;
    pop_pipe(a);
    far_beat[a] := next_beat(far_beat[a]);

    -- word complete
    if far_beat[a] = 0 then
      offset := distance(far_next[b.pc], b.word);
      far_held[b.pc][offset] := true;
      far_last[a][b.pc] := b.word;
      while far_held[b.pc][0] do
        for s := 0 to SEQ_MOD - 2 do
          far_held[b.pc][s] := far_held[b.pc][s+1];
        end;
        far_held[b.pc][SEQ_MOD-1] := false;
        for x: array_t do
          if !isundefined(far_last[x][b.pc]) then
            if far_last[x][b.pc] = far_next[b.pc] then
              undefine far_last[x][b.pc];
            end;
          end;
        end;
        far_next[b.pc] := (far_next[b.pc] + 1) % WORD_MOD;
      end;
      undefine far_pc[a];
      undefine far_word[a];
    end;
  end;
end;

-- Control register

rule "clear enable"
  enable & !settled
==>
begin
  enable := false;
end;

rule "set enable"
  !enable & !settled
==>
begin
  enable := true;
end;

-- Dropped beats are only counted, so nothing of them stays in the model.
-- The far side restarts in the same step, which is equivalent to any
-- restart before the next enable because no beat reaches it meanwhile.
rule "flush"
  FLUSH_ALLOWED & !enable & !settled
==>
begin
  for p: pc_t do
    undefine port[p];
    port_fill[p] := 0;
    wr_word[p] := 0;
    wr_drop[p] := wr_count[p] != 0;
    far_next[p] := 0;
    for s: seq_t do
      far_held[p][s] := false;
    end;
  end;
  for a: array_t do
    undefine owner[a];
    last_served[a] := PC_COUNT - 1;
    undefine pipe[a];
    pipe_fill[a] := 0;
    far_beat[a] := 0;
    undefine far_pc[a];
    undefine far_word[a];
    undefine far_last[a];
  end;
end;

-- From here on the control register is never written again, so the
-- liveness property below asks for progress without another flush.
rule "stop control writes"
  !settled
==>
begin
  settled := true;
end;

-- Properties

invariant "one grant per PC"
  forall a: array_t do forall x: array_t do
    a = x | isundefined(owner[a]) | isundefined(owner[x]) | owner[a] != owner[x]
  end end;

invariant "drained tile has delivered every word"
  drained() -> forall p: pc_t do
    far_next[p] = wr_word[p] & forall s: seq_t do !far_held[p][s] end
  end;

liveness "drain completes"
  settled & drained();
