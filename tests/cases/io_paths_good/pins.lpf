# Pins of the I/O path fixture
LOCATE COMP "trie_sram_addr[0]" SITE "C1";
LOCATE COMP "trie_sram_dq[0]" SITE "A4";
LOCATE COMP "meter_sram_addr[0]" SITE "E19";
LOCATE COMP "meter_sram_dq[0]" SITE "C18";
LOCATE COMP "qspi_io[0]" SITE "U1";
LOCATE COMP "rgmii_rxd[0]" SITE "C11";
LOCATE COMP "rgmii_txd[0]" SITE "E8";
