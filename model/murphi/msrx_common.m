-- ----------------------------------------------------------------------------
-- msrx_common.m
-- Window and fence procedures shared by both models
-- ----------------------------------------------------------------------------

function candidate(pn: pn_t): lapn_t;
begin
  if pn + 1 > replay_window then
    return pn + 1 - replay_window;
  else
    return 0;
  endif;
end;

function fences_active(): 0..FENCE_ENTRIES;
var n: 0..FENCE_ENTRIES;
begin
  n := 0;
  for f: fence_index_t do
    if fence[f].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- Verdict numbers wrap, so a number is below a fence when it lies in the
-- modular range from the handled count up to the fence's count.
function covered(sa: sa_t; number: count_t): boolean;
begin
  for f: fence_index_t do
    if fence[f].valid & fence[f].sa = sa then
      if fence_counting(f) then
        return true;
      endif;
      if (number + COUNT_MOD - handled_count) % COUNT_MOD
         < (fence[f].count + COUNT_MOD - handled_count) % COUNT_MOD then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;
