{
  "top": "sakata_gfd",
  "files": ["sakata_gfd.sv"]
}
