-- Window bank read-modify-write

const
  SUM_MAX: 3;
  CONTRIBUTION_MAX: 2;
  WORD_COUNT: 2;

type
  word_index: 0..WORD_COUNT-1;
  half_index: 0..1;
  channel_index: 0..2*2*WORD_COUNT-1;
  sum_value: 0..SUM_MAX;
  contribution_value: 1..CONTRIBUTION_MAX;
  reference_value: 0..SUM_MAX+1;
  wide_value: 0..SUM_MAX+1+CONTRIBUTION_MAX;

  bank_word: array [half_index] of sum_value;

  read_stage: record
    valid: boolean;
    word: word_index;
    half: half_index;
    contribution: contribution_value;
    read_data: bank_word;
    expected: sum_value;
    expected_overflow: boolean;
  end;

  write_register: record
    valid: boolean;
    word: word_index;
    half: half_index;
    sum: sum_value;
  end;

var
  memory: array [word_index] of bank_word;
  overflow: boolean;
  stage: read_stage;
  forward: write_register;
  reference: array [word_index] of array [half_index] of reference_value;


-- Bank 0 of a lane holds row 0 mod 4 and even channels. Channels 0, 2, 4 and 6 of row 0
-- are words 0 and 1, each with both halves.
function word_of(channel: channel_index): word_index;
begin
  return channel / 4;
end;

function half_of(channel: channel_index): half_index;
begin
  return (channel / 2) % 2;
end;

function reference_overflow(): boolean;
begin
  return exists w: word_index do exists h: half_index do
    reference[w][h] > SUM_MAX
  endexists endexists;
end;

function saturated(total: wide_value): sum_value;
begin
  if total > SUM_MAX then
    return SUM_MAX;
  endif;
  return total;
end;


startstate "reset"
  for w: word_index do
    for h: half_index do
      memory[w][h] := 0;
      reference[w][h] := 0;
    endfor;
  endfor;
  overflow := false;
  undefine stage;
  stage.valid := false;
  undefine forward;
  forward.valid := false;
endstartstate;


ruleset update: boolean; index: 0..2*WORD_COUNT-1; contribution: contribution_value do
  rule "clock edge"
    update | (index = 0 & contribution = 1)
  ==>
  var base: sum_value;
      total: wide_value;
      sum: sum_value;
      channel: channel_index;
      word: word_index;
      read_data: bank_word;
      half: half_index;
      exact: wide_value;
  begin
    channel := 2 * index;
    word := word_of(channel);
    half := half_of(channel);

    -- add the contribution to the read half or to the forwarded sum
    if stage.valid then
      if forward.valid & forward.word = stage.word & forward.half = stage.half then
        base := forward.sum;
      else
        base := stage.read_data[stage.half];
      endif;
      total := base + stage.contribution;
      sum := saturated(total);
    endif;

    -- sample the read address before the write of the same edge
    read_data := memory[word];

    -- write one half under the mask
    if stage.valid then
      memory[stage.word][stage.half] := sum;
      if total > SUM_MAX then
        overflow := true;
      endif;
      assert sum = stage.expected "written sum differs from the sum of its contributions";
      assert overflow = stage.expected_overflow "overflow flag differs from the reference";
      forward.valid := true;
      forward.word := stage.word;
      forward.half := stage.half;
      forward.sum := sum;
    else
      undefine forward;
      forward.valid := false;
    endif;

    -- register the new update with its read data
    if update then
      stage.valid := true;
      stage.word := word;
      stage.half := half;
      stage.contribution := contribution;
      stage.read_data := read_data;

      -- keep the exact sum up to one above the maximum
      exact := reference[word][half] + contribution;
      if exact > SUM_MAX then
        exact := SUM_MAX + 1;
      endif;
      reference[word][half] := exact;
      stage.expected := saturated(exact);
      stage.expected_overflow := reference_overflow();
    else
      undefine stage;
      stage.valid := false;
    endif;
  endrule;
endruleset;


invariant "stored half equals its reference"
  forall w: word_index do forall h: half_index do
    (stage.valid & stage.word = w & stage.half = h)
    | memory[w][h] = saturated(reference[w][h])
  endforall endforall;

invariant "overflow flag equals its reference"
  stage.valid | overflow = reference_overflow();

cover "forwarded sum, same half"
  stage.valid & forward.valid & forward.word = stage.word & forward.half = stage.half;

cover "previous write to the other half"
  stage.valid & forward.valid & forward.word = stage.word & forward.half != stage.half;

cover "saturating update on a forwarded sum"
  stage.valid & forward.valid & forward.word = stage.word & forward.half = stage.half
  & forward.sum + stage.contribution > SUM_MAX;
