# fc_partition engineering changes
