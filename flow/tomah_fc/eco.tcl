# tomah_fc engineering changes
