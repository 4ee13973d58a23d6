{
  "top": "chlorite_btp",
  "files": [
    "tests/cases/four_state_bad/chlorite_btp.v"
  ]
}
