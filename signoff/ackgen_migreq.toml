# Header fields that are constant in release 1.3's function

# MigReq (bit 14) follows CONTROL bit 3
[[allow]]
what = "constant_output"
names = ["hdr_data[0]", "hdr_data[1]", "hdr_data[2]", "hdr_data[3]", "hdr_data[4]", "hdr_data[5]", "hdr_data[6]", "hdr_data[7]", "hdr_data[8]", "hdr_data[9]", "hdr_data[10]", "hdr_data[11]", "hdr_data[12]", "hdr_data[13]", "hdr_data[15]", "hdr_data[32]", "hdr_data[33]", "hdr_data[34]", "hdr_data[35]", "hdr_data[36]", "hdr_data[37]", "hdr_data[38]", "hdr_data[39]", "hdr_data[64]", "hdr_data[65]", "hdr_data[66]", "hdr_data[67]", "hdr_data[68]", "hdr_data[69]", "hdr_data[70]", "hdr_data[71]"]
reason = "constant BTH fields of an RC Acknowledge: OpCode 0x11, SE, PadCnt and TVer 0, FECN, BECN and Resv6 0, AckReq and Resv7 0"
