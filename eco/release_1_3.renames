# registers whose reset the release 1.3 ECO took away, under the names that synthesis gave them
# with the reset, and the names that it gives them without
u_ahb_slave.u_ack_sync.meta$_SDFF_PP0_ u_ahb_slave.u_ack_sync.meta$_DFF_P_
u_ahb_slave.u_ack_sync.q$_SDFF_PP0_ u_ahb_slave.u_ack_sync.q$_DFF_P_
