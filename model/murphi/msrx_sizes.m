-- ----------------------------------------------------------------------------
-- msrx_sizes.m
-- Window and fence sizes shared by both models
-- ----------------------------------------------------------------------------

const
  PN_MAX        : 2;
  LAPN_MAX      : 3;
  WINDOW_MAX    : 1;
  FENCE_ENTRIES : 2;
  COUNT_MOD     : 8;

type
  sa_t          : 0..1;
  pn_t          : 0..PN_MAX;
  lapn_t        : 0..LAPN_MAX;
  window_t      : 0..WINDOW_MAX;
  count_t       : 0..COUNT_MOD - 1;
  fence_index_t : 1..FENCE_ENTRIES;
