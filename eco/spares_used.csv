instance,function
spare_55_aoi,rd_err_seen_n: not (beat_valid and beat_error, or frame_rd_err)
spare_55_nor_0,frame_rd_err next state: rd_err_seen and not frame_start
spare_55_inv_0,rd_err_seen: errors counted to the frame in progress, this beat included
spare_55_mux,status_rd_err next state: rd_err_seen at frame_start, else held
spare_55_flop,frame_rd_err register: errors counted to the frame in progress
