library (fc_partition_typical) {
  cell (fc_partition) {
    area : 19641.5 ;
  }
}
