-- Slab slot protocol

const
  SLOT_COUNT: 4;
  LANE_COUNT: 2;
  PASS_COUNT: 2;
  PASS_PLANES: 4;
  PLANE_COUNT: 8;
  COLUMN_COUNT: 2;
  QUEUE_DEPTH: 2;
  STREAM_LENGTH: 10;

type
  slot_index: 0..SLOT_COUNT-1;
  lane_index: scalarset(LANE_COUNT);
  pass_index: 0..PASS_COUNT-1;
  pass_total: 0..PASS_COUNT;
  plane_index: 0..PLANE_COUNT-1;
  group_index: 0..PASS_PLANES-1;
  group_total: 0..PASS_PLANES;
  member_index: 0..1;
  group_size: 1..2;
  retire_size: 1..PASS_PLANES;
  column_index: 0..COLUMN_COUNT-1;
  stream_index: 0..STREAM_LENGTH;
  queue_fill: 0..QUEUE_DEPTH;
  queue_slot: 0..QUEUE_DEPTH-1;

  slot_state: enum { SlotFree, SlotLoading, SlotReadable };
  sequencer_state: enum { SequencerIdle, SequencerRunning };
  lane_state: enum { LaneIdle, LaneActive, LaneEnding, LaneDraining };
  message_kind: enum { Column, Skip };

  slot_entry: record
    state: slot_state;
    plane: plane_index;
  end;

  voxel_message: record
    kind: message_kind;
    pass: pass_index;
    start: boolean;
    finish: boolean;
    group: group_index;
    column: column_index;
    data: array [member_index] of plane_index;
    torn: boolean;
  end;

  lane_record: record
    state: lane_state;
    pass: pass_index;
    group: group_total;
    column: column_index;
    received: group_total;
    committed: group_total;
    queue: array [queue_slot] of voxel_message;
    fill: queue_fill;
  end;

var
  -- host stream order, group size and planes retired by each pass, fixed at start
  pass0_position: stream_index;
  pass1_position: stream_index;
  planes_per_group: group_size;
  retire_planes: retire_size;

  -- packet decoder
  stream_position: stream_index;
  loading: boolean;
  load_slot: slot_index;
  waiting: boolean;
  waiting_pass: pass_index;
  limiter_done: boolean;
  waiting_read: array [group_index] of boolean;

  -- slot table and macro contents
  slots: array [slot_index] of slot_entry;
  contents: array [slot_index] of plane_index;
  writing: array [slot_index] of boolean;

  -- read sequencer
  sequencer: sequencer_state;
  running_pass: pass_index;
  next_group: group_total;
  next_column: column_index;
  running_read: array [group_index] of boolean;
  group_slots: array [member_index] of slot_index;
  first_sent: boolean;

  -- lanes
  lanes: array [lane_index] of lane_record;

  -- retirement controller
  retire_active: boolean;
  retire_pass: pass_index;
  retire_count: array [lane_index] of group_total;
  retire_done: group_total;

  -- ghost state for the checks
  lane_commits: array [lane_index] of group_total;
  passes_ended: pass_total;


function group_count(): group_total;
begin
  return PASS_PLANES / planes_per_group;
end;

function base_plane(pass: pass_index): plane_index;
begin
  return pass * retire_planes;
end;

function group_plane(pass: pass_index; group: group_index; member: member_index): plane_index;
begin
  return base_plane(pass) + group * planes_per_group + member;
end;

function is_pass(position: stream_index): boolean;
begin
  return position = pass0_position | position = pass1_position;
end;

function stream_plane(position: stream_index): plane_index;
var passes_before: 0..PASS_COUNT;
begin
  passes_before := 0;
  if pass0_position < position then passes_before := passes_before + 1; endif;
  if pass1_position < position then passes_before := passes_before + 1; endif;
  return position - passes_before;
end;

function stream_pass(position: stream_index): pass_index;
begin
  if position = pass0_position then return 0; endif;
  return 1;
end;

function is_readable(plane: plane_index): boolean;
begin
  return exists s: slot_index do
    slots[s].state = SlotReadable & slots[s].plane = plane
  endexists;
end;

function is_resident(plane: plane_index): boolean;
begin
  return exists s: slot_index do
    slots[s].state != SlotFree & slots[s].plane = plane
  endexists;
end;

function slot_of(plane: plane_index): slot_index;
begin
  for s: slot_index do
    if slots[s].state != SlotFree & slots[s].plane = plane then
      return s;
    endif;
  endfor;
  error "plane not in the slot table";
end;

function group_readable(pass: pass_index; group: group_index): boolean;
begin
  for m: member_index do
    if m < planes_per_group then
      if !is_readable(group_plane(pass, group, m)) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- The planes of a group that its pass retires
function group_retired_readable(pass: pass_index; group: group_index): boolean;
var plane: plane_index;
begin
  for m: member_index do
    if m < planes_per_group then
      plane := group_plane(pass, group, m);
      if plane < base_plane(pass) + retire_planes & !is_readable(plane) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function queues_have_room(): boolean;
begin
  return forall l: lane_index do lanes[l].fill < QUEUE_DEPTH endforall;
end;

function all_lanes_idle(): boolean;
begin
  return forall l: lane_index do lanes[l].state = LaneIdle endforall;
end;

procedure broadcast(message: voxel_message);
begin
  for l: lane_index do
    lanes[l].queue[lanes[l].fill] := message;
    lanes[l].fill := lanes[l].fill + 1;
  endfor;
end;

procedure pop_message(l: lane_index);
begin
  for q: queue_slot do
    if q + 1 < lanes[l].fill then
      lanes[l].queue[q] := lanes[l].queue[q + 1];
    endif;
  endfor;
  lanes[l].fill := lanes[l].fill - 1;
  undefine lanes[l].queue[lanes[l].fill];
end;

procedure free_group(group: group_index);
var plane: plane_index;
    s: slot_index;
begin
  for m: member_index do
    if m < planes_per_group then
      plane := group_plane(retire_pass, group, m);
      if plane < base_plane(retire_pass) + retire_planes then

        -- check ownership before the slot returns to the pool
        assert is_resident(plane) "retired plane is not in the slot table";
        s := slot_of(plane);
        assert slots[s].state = SlotReadable "slot freed while its plane is loading";
        assert !writing[s] "slot freed while a load writes it";
        for l: lane_index do
          assert lane_commits[l] > group "slot freed before every lane committed it";
        endfor;

        slots[s].state := SlotFree;
        undefine slots[s].plane;
        undefine contents[s];
      endif;
    endif;
  endfor;
end;

procedure take_commit(l: lane_index; group: group_index);
begin
  if !retire_active then error "commit outside a pass"; endif;
  if group != retire_count[l] then error "commit out of order"; endif;
  retire_count[l] := retire_count[l] + 1;

  -- free each group once the last lane has committed it
  while retire_done < group_count()
    & (forall k: lane_index do retire_count[k] > retire_done endforall) do
    free_group(retire_done);
    retire_done := retire_done + 1;
  endwhile;

  -- end the pass at the last commit
  if retire_done = group_count() then
    retire_active := false;
    undefine retire_pass;
    undefine retire_count;
    undefine retire_done;
    undefine lane_commits;
    passes_ended := passes_ended + 1;
  endif;
end;


-- A pass retires two of its four planes, as in steady state, or all four
ruleset p0: 0..4; p1: 5..7; z: group_size; r: 1..2 do
  startstate "reset"
    pass0_position := p0;
    pass1_position := p1;
    planes_per_group := z;
    retire_planes := 2 * r;

    stream_position := 0;
    loading := false;
    undefine load_slot;
    waiting := false;
    undefine waiting_pass;
    undefine limiter_done;
    undefine waiting_read;

    for s: slot_index do
      slots[s].state := SlotFree;
      undefine slots[s].plane;
      undefine contents[s];
      writing[s] := false;
    endfor;

    sequencer := SequencerIdle;
    undefine running_pass;
    undefine next_group;
    undefine next_column;
    undefine running_read;
    undefine group_slots;
    undefine first_sent;

    for l: lane_index do
      undefine lanes[l];
      lanes[l].state := LaneIdle;
      lanes[l].fill := 0;
    endfor;

    retire_active := false;
    undefine retire_pass;
    undefine retire_count;
    undefine retire_done;
    undefine lane_commits;
    passes_ended := 0;
  endstartstate;
endruleset;


-- Packet decoder

rule "load begins"
  !loading & stream_position < STREAM_LENGTH & !is_pass(stream_position)
  & exists s: slot_index do slots[s].state = SlotFree endexists
==>
var plane: plane_index;
    chosen: slot_index;
begin
  plane := stream_plane(stream_position);
  assert !is_resident(plane) "plane loaded twice";
  for s: slot_index do
    if slots[s].state = SlotFree & isundefined(chosen) then
      chosen := s;
    endif;
  endfor;
  slots[chosen].state := SlotLoading;
  slots[chosen].plane := plane;
  writing[chosen] := true;
  undefine contents[chosen];
  loading := true;
  load_slot := chosen;
endrule;

rule "load ends"
  loading
==>
begin
  slots[load_slot].state := SlotReadable;
  contents[load_slot] := slots[load_slot].plane;
  writing[load_slot] := false;
  loading := false;
  undefine load_slot;
  stream_position := stream_position + 1;
endrule;

rule "pass command taken"
  !loading & stream_position < STREAM_LENGTH & is_pass(stream_position) & !waiting
==>
begin
  waiting := true;
  waiting_pass := stream_pass(stream_position);
  limiter_done := false;
  stream_position := stream_position + 1;
endrule;

-- Cone-angle limiter

ruleset r0: boolean; r1: boolean; r2: boolean; r3: boolean do
  rule "limiter finishes"
    waiting & !limiter_done & (planes_per_group = 1 | (!r2 & !r3))
  ==>
  begin
    limiter_done := true;
    waiting_read[0] := r0;
    waiting_read[1] := r1;
    if planes_per_group = 1 then
      waiting_read[2] := r2;
      waiting_read[3] := r3;
    endif;
  endrule;
endruleset;


-- Read sequencer

-- The previous pass has ended only when its last commit has arrived. The lanes still report
-- idle until vox_start reaches them, so their idle flags alone would let two passes overlap.
-- Group 0 goes first whether it is read or skipped, so the start waits for it by its own rule.
rule "pass starts"
  sequencer = SequencerIdle & !retire_active & waiting & limiter_done & all_lanes_idle()
  & (waiting_read[0] -> group_readable(waiting_pass, 0))
  & (!waiting_read[0] -> group_retired_readable(waiting_pass, 0))
==>
begin
  sequencer := SequencerRunning;
  running_pass := waiting_pass;
  running_read := waiting_read;
  next_group := 0;
  next_column := 0;
  first_sent := false;
  waiting := false;
  undefine waiting_pass;
  undefine waiting_read;
  undefine limiter_done;

  retire_active := true;
  retire_pass := running_pass;
  for l: lane_index do
    retire_count[l] := 0;
    lane_commits[l] := 0;
  endfor;
  retire_done := 0;
endrule;

-- The slots of a group are looked up once, at its first column, and held for the group.
rule "column read"
  sequencer = SequencerRunning & next_group < group_count() & running_read[next_group]
  & (next_column != 0 | group_readable(running_pass, next_group)) & queues_have_room()
==>
var message: voxel_message;
    s: slot_index;
begin
  if next_column = 0 then
    for m: member_index do
      if m < planes_per_group then
        group_slots[m] := slot_of(group_plane(running_pass, next_group, m));
      endif;
    endfor;
  endif;

  undefine message;
  message.kind := Column;
  message.pass := running_pass;
  message.start := !first_sent;
  message.finish := next_group = group_count() - 1 & next_column = COLUMN_COUNT - 1;
  message.group := next_group;
  message.column := next_column;
  message.torn := false;
  for m: member_index do
    if m < planes_per_group then
      s := group_slots[m];
      if writing[s] | slots[s].state != SlotReadable then
        message.torn := true;
      else
        message.data[m] := contents[s];
      endif;
    endif;
  endfor;
  broadcast(message);
  first_sent := true;

  if next_column = COLUMN_COUNT - 1 then
    next_column := 0;
    next_group := next_group + 1;
    undefine group_slots;
  else
    next_column := next_column + 1;
  endif;
  if message.finish then
    sequencer := SequencerIdle;
    undefine running_pass;
    undefine running_read;
    undefine next_group;
    undefine next_column;
    undefine first_sent;
  endif;
endrule;

-- A skipped group waits for the planes that its pass retires, so that its retirement never
-- frees a slot that is still loading or a plane that has not arrived.
rule "skip marker"
  sequencer = SequencerRunning & next_group < group_count() & !running_read[next_group]
  & group_retired_readable(running_pass, next_group) & queues_have_room()
==>
var message: voxel_message;
begin
  undefine message;
  message.kind := Skip;
  message.pass := running_pass;
  message.start := !first_sent;
  message.finish := next_group = group_count() - 1;
  message.group := next_group;
  message.torn := false;
  broadcast(message);
  first_sent := true;

  next_group := next_group + 1;
  if message.finish then
    sequencer := SequencerIdle;
    undefine running_pass;
    undefine running_read;
    undefine next_group;
    undefine next_column;
    undefine first_sent;
  endif;
endrule;


-- Lanes

ruleset l: lane_index do
  rule "lane takes a message"
    lanes[l].fill > 0
  ==>
  var message: voxel_message;
      expected: plane_index;
  begin
    message := lanes[l].queue[0];
    pop_message(l);

    -- accept only the next message of the pass
    if lanes[l].state = LaneIdle then
      if !message.start then error "lane idle and message without vox_start"; endif;
      lanes[l].state := LaneActive;
      lanes[l].pass := message.pass;
      lanes[l].group := 0;
      lanes[l].column := 0;
      lanes[l].received := 0;
      lanes[l].committed := 0;
    elsif lanes[l].state = LaneActive then
      if message.start then error "vox_start inside a pass"; endif;
    else
      error "message after vox_end";
    endif;
    if message.group != lanes[l].group then error "group out of order"; endif;

    -- check column data against the planes of the pass
    if message.kind = Column then
      if message.column != lanes[l].column then error "column out of order"; endif;
      assert !message.torn "slot read while loading or after it was freed";
      for m: member_index do
        if m < planes_per_group then
          expected := group_plane(lanes[l].pass, message.group, m);
          assert message.data[m] = expected "lane read the wrong plane";
        endif;
      endfor;
      if lanes[l].column = COLUMN_COUNT - 1 then
        lanes[l].column := 0;
        lanes[l].group := lanes[l].group + 1;
        lanes[l].received := lanes[l].received + 1;
      else
        lanes[l].column := lanes[l].column + 1;
      endif;
    else
      if lanes[l].column != 0 then error "skip marker inside a group"; endif;
      lanes[l].group := lanes[l].group + 1;
      lanes[l].received := lanes[l].received + 1;
    endif;

    if message.finish then
      if lanes[l].group != group_count() then error "vox_end before the last group"; endif;
      lanes[l].state := LaneEnding;
      if lanes[l].committed = group_count() then
        lanes[l].state := LaneDraining;
      endif;
    endif;
  endrule;

  rule "lane commits"
    (lanes[l].state = LaneActive | lanes[l].state = LaneEnding)
    & lanes[l].committed < lanes[l].received
  ==>
  var group: group_index;
  begin
    group := lanes[l].committed;
    lanes[l].committed := lanes[l].committed + 1;
    lane_commits[l] := lane_commits[l] + 1;
    if lanes[l].state = LaneEnding & lanes[l].committed = group_count() then
      lanes[l].state := LaneDraining;
    endif;
    take_commit(l, group);
  endrule;

  rule "lane drains"
    lanes[l].state = LaneDraining
  ==>
  begin
    lanes[l].state := LaneIdle;
    undefine lanes[l].pass;
    undefine lanes[l].group;
    undefine lanes[l].column;
    undefine lanes[l].received;
    undefine lanes[l].committed;
  endrule;
endruleset;


-- Finished stream

rule "all passes ended"
  stream_position = STREAM_LENGTH & !loading & !waiting & sequencer = SequencerIdle
  & all_lanes_idle() & !retire_active
==>
begin
  assert passes_ended = PASS_COUNT "stream finished with a pass missing";
end;

invariant "one slot a plane"
  forall s: slot_index do forall t: slot_index do
    s = t | slots[s].state = SlotFree | slots[t].state = SlotFree | slots[s].plane != slots[t].plane
  endforall endforall;

invariant "readable slot holds its plane"
  forall s: slot_index do
    slots[s].state != SlotReadable | (!writing[s] & contents[s] = slots[s].plane)
  endforall;

cover "load into a slot freed during the pass"
  loading & sequencer = SequencerRunning & slots[load_slot].plane >= SLOT_COUNT;

cover "reload of a skipped group's slot during the pass"
  loading & sequencer = SequencerRunning & !running_read[0] & slots[load_slot].plane >= SLOT_COUNT;

cover "pass of markers only"
  sequencer = SequencerRunning
  & forall g: group_index do g >= group_count() | !running_read[g] endforall;

cover "skip marker waits for its planes"
  sequencer = SequencerRunning & next_group < group_count() & !running_read[next_group]
  & !group_retired_readable(running_pass, next_group);

cover "pass of markers retires planes loaded after its command"
  sequencer = SequencerRunning & retire_planes = PASS_PLANES & !is_resident(base_plane(running_pass) + PASS_PLANES - 1)
  & forall g: group_index do g >= group_count() | !running_read[g] endforall;

cover "second pass waits while the first runs"
  waiting & retire_active;
