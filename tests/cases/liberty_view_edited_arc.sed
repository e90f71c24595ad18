/pin("axi0_arvalid")/,/^    }$/ {
  /timing_type : setup_rising/,/values/ s/values("[^"]*")/values("1.00000")/
}
