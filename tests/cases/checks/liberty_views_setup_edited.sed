/^    pin("pair_valid") {/,/^    }/{
  /timing_type : setup_rising;/,/values/{
    s/values("[^"]*")/values("100.00000")/
  }
}
