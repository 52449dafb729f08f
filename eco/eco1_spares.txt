# ------------------------------------------------------------------------------
# eco1_spares.txt
# Used spare outputs of release 1.2 and their loads
# ------------------------------------------------------------------------------

# Engine 0: groups 15 (A) and 14 (B), the NOR2 of 14
spare_15_nand4_8/Y   spare_14_nor4_11/A
spare_15_nand4_9/Y   spare_14_nor4_11/B
spare_14_nand4_8/Y   spare_14_nor4_11/C
spare_14_nand4_9/Y   spare_14_nor4_11/D
spare_15_nor4_10/Y   spare_15_nand2_2/A
spare_15_nor4_11/Y   spare_15_nand2_2/B
spare_14_nor4_10/Y   spare_14_nand2_2/A
spare_14_nor4_11/Y   spare_14_nand2_2/B
spare_15_nand2_2/Y   spare_14_nor2_3/A
spare_14_nand2_2/Y   spare_14_nor2_3/B
spare_14_nor2_3/Y    g_engine[0].u_engine/_4196_/A

# Engine 1: groups 16 (A) and 17 (B), the NOR2 of 16
spare_16_nand4_8/Y   spare_17_nor4_11/A
spare_16_nand4_9/Y   spare_17_nor4_11/B
spare_17_nand4_8/Y   spare_17_nor4_11/C
spare_17_nand4_9/Y   spare_17_nor4_11/D
spare_16_nor4_10/Y   spare_16_nand2_2/A
spare_16_nor4_11/Y   spare_16_nand2_2/B
spare_17_nor4_10/Y   spare_17_nand2_2/A
spare_17_nor4_11/Y   spare_17_nand2_2/B
spare_16_nand2_2/Y   spare_16_nor2_3/A
spare_17_nand2_2/Y   spare_16_nor2_3/B
spare_16_nor2_3/Y    g_engine[1].u_engine/_4189_/A

# Engine 2: groups 26 (A) and 27 (B), the NOR2 of 26
spare_26_nand4_8/Y   spare_27_nor4_11/A
spare_26_nand4_9/Y   spare_27_nor4_11/B
spare_27_nand4_8/Y   spare_27_nor4_11/C
spare_27_nand4_9/Y   spare_27_nor4_11/D
spare_26_nor4_10/Y   spare_26_nand2_2/A
spare_26_nor4_11/Y   spare_26_nand2_2/B
spare_27_nor4_10/Y   spare_27_nand2_2/A
spare_27_nor4_11/Y   spare_27_nand2_2/B
spare_26_nand2_2/Y   spare_26_nor2_3/A
spare_27_nand2_2/Y   spare_26_nor2_3/B
spare_26_nor2_3/Y    g_engine[2].u_engine/_4189_/A

# ID bit 0: strip group 04
spare_04_nand2_2/Y   spare_04_oai22_5/A1
spare_04_inv_0/Y     spare_04_oai22_5/B1
spare_04_oai22_5/Y   u_bridge/_791_/A
